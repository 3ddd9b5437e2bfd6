set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# hooks run inside a procedure, so the procedures below read globals
set ::tie_window [expr {40 * $dbu}]
set ::tie_limit 8

# rows that can take a tie
set ::tie_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::tie_rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

# Loads of one tie master, sorted by pin location and name. Only ties with a single net to a
# single instance input are taken, so that port ties and anything shared before stay as they are.
proc tie_loads {block master} {
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set outputs {}
    foreach term [$inst getITerms] {
      if {[$term getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
        lappend outputs $term
      }
    }
    if {[llength $outputs] != 1 || ![[lindex $outputs 0] isOutputSignal]} continue
    set net [[lindex $outputs 0] getNet]
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} continue
    set load [lindex [lsearch -all -inline -not -exact [$net getITerms] [lindex $outputs 0]] 0]
    if {![$load isInputSignal]} continue
    lassign [$load getAvgXY] found x y
    if {!$found} {
      set box [[$load getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    lappend loads [list $x $y $name $load $inst $net]
  }
  set loads [lsort -index 2 $loads]
  set loads [lsort -integer -index 1 $loads]
  return [lsort -integer -index 0 $loads]
}

# Groups of at most ::tie_limit loads inside one ::tie_window square. The leftmost free load
# opens a group, which then takes the free loads that still fit, from left to right and nearest
# in y first. This packs tighter than taking the loads nearest the centroid.
proc group_loads {loads} {
  set window $::tie_window
  set cells [dict create]
  set index 0
  foreach load $loads {
    lassign $load x y
    dict lappend cells [list [expr {$x / $window}] [expr {$y / $window}]] $index
    set free($index) 1
    incr index
  }
  set groups {}
  for {set seed 0} {$seed < [llength $loads]} {incr seed} {
    if {![info exists free($seed)]} continue
    unset free($seed)
    lassign [lindex $loads $seed] seed_x seed_y
    set candidates {}
    set column [expr {$seed_x / $window}]
    set row [expr {$seed_y / $window}]
    foreach cell_x [list $column [expr {$column + 1}]] {
      foreach cell_y [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        if {![dict exists $cells [list $cell_x $cell_y]]} continue
        foreach index [dict get $cells [list $cell_x $cell_y]] {
          lassign [lindex $loads $index] x y
          if {[info exists free($index)] && $x - $seed_x <= $window && abs($y - $seed_y) <= $window} {
            lappend candidates $index
          }
        }
      }
    }
    set candidates [lsort -integer $candidates]
    set members [list $seed]
    set y_min $seed_y
    set y_max $seed_y
    while {[llength $members] < $::tie_limit} {
      set best -1
      foreach index $candidates {
        if {![info exists free($index)]} continue
        lassign [lindex $loads $index] x y
        if {$best >= 0 && $x > $best_x} break
        if {max($y_max, $y) - min($y_min, $y) > $window} continue
        set distance [expr {abs($y - $seed_y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_x $x
          set best_distance $distance
        }
      }
      if {$best < 0} break
      unset free($best)
      lappend members $best
      lassign [lindex $loads $best] x y
      set y_min [expr {min($y_min, $y)}]
      set y_max [expr {max($y_max, $y)}]
    }
    lappend groups $members
  }
  return $groups
}

# The centroid of pins on an SRAM edge lies on the macro, so every tie goes to the nearest row.
proc place_tie {inst x y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set x [expr {$x - $width / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  set best ""
  foreach row $::tie_rows {
    lassign $row row_x_min row_y row_x_max orient site_width
    set last [expr {$row_x_max - $width}]
    if {$last < $row_x_min} continue
    set site_x [expr {$row_x_min + round(double($x - $row_x_min) / $site_width) * $site_width}]
    set site_x [expr {min(max($site_x, $row_x_min), $row_x_min + (($last - $row_x_min) / $site_width) * $site_width)}]
    set distance [expr {abs($site_x - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $site_x $row_y $orient]
      set best_distance $distance
    }
  }
  lassign $best x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# one tie per group, at the group's centroid
foreach master {sg13g2_tiehi sg13g2_tielo} {
  set before 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      incr before
    }
  }
  set loads [tie_loads $block $master]
  set largest 0
  set span 0
  foreach members [group_loads $loads] {
    lassign [lindex $loads [lindex $members 0]] x_sum y_sum - - keep_inst keep_net
    set x_min $x_sum
    set x_max $x_sum
    set y_min $y_sum
    set y_max $y_sum
    foreach index [lrange $members 1 end] {
      lassign [lindex $loads $index] x y - load inst net
      $load disconnect
      $load connect $keep_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr x_sum $x
      incr y_sum $y
      set x_min [expr {min($x_min, $x)}]
      set x_max [expr {max($x_max, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set y_max [expr {max($y_max, $y)}]
    }
    set count [llength $members]
    place_tie $keep_inst [expr {$x_sum / $count}] [expr {$y_sum / $count}]
    set largest [expr {max($largest, $count)}]
    set span [expr {max($span, $x_max - $x_min, $y_max - $y_min)}]
  }
  set after 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      incr after
    }
  }
  utl::info FLW 960 [format "%s: %d ties before, %d after, %d loads shared, largest group %d, largest span %.1f um" \
    $master $before $after [llength $loads] $largest [expr {double($span) / $dbu}]]
}
