# outline, pins, occupied layers and the signal pins' antenna areas of the final database, for check_views.py
# usage: openroad -no_init -exit scripts/layout_facts.tcl, with FACTS_DB, FACTS_CELL_LEFS and FACTS_OUT set

foreach name {FACTS_DB FACTS_CELL_LEFS FACTS_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(FACTS_DB)]} {
  puts "FAIL missing $::env(FACTS_DB)"
  exit 1
}
read_db $::env(FACTS_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set output [open $::env(FACTS_OUT).part w]

proc um {value} {
  format %.3f [expr {double($value) / $::units}]
}
proc box {rect} {
  list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]
}

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $output [join [list routing [$layer getName]] \t]
  }
}
puts $output [join [concat die [box [$block getDieArea]]] \t]

# each pin shape with the layer's spacing at the shape's width and length
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set width [expr {min([$shape getDX], [$shape getDY])}]
      set length [expr {max([$shape getDX], [$shape getDY])}]
      set spacing [[$shape getTechLayer] getSpacing $width $length]
      puts $output [join [concat pin [$term getName] [$term getIoType] [$term getSigType] \
        [[$shape getTechLayer] getName] [box $shape] [um $spacing]] \t]
    }
  }
}

# shapes by layer: signal wires, supply wires, and the cells' own pins and obstructions
set used [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        dict incr used [$layer getName]
      }
    }
  }
  foreach special [$net getSWires] {
    foreach shape [$special getWires] {
      if {![$shape isVia]} {
        dict incr used [[$shape getTechLayer] getName]
      }
    }
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach shape [$master getObstructions] {
    if {![$shape isVia]} {
      dict incr used [[$shape getTechLayer] getName]
    }
  }
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach shape [$pin getGeometry] {
        if {![$shape isVia]} {
          dict incr used [[$shape getTechLayer] getName]
        }
      }
    }
  }
}
dict for {layer count} $used {
  puts $output [join [list occupied $layer $count] \t]
}

# antenna areas of the cell pins as the kit's cell views state them, the largest of a pin's layers
set gate_areas [dict create]
set diffusion_areas [dict create]
set described [dict create]
foreach lef $::env(FACTS_CELL_LEFS) {
  set file [open $lef]
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set macro [lindex $words 1]
        dict set described $macro 1
      }
      PIN {
        set cell_pin [lindex $words 1]
      }
      ANTENNAGATEAREA - ANTENNADIFFAREA {
        set table [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "gate_areas" : "diffusion_areas"}]
        set key [list $macro $cell_pin]
        if {![dict exists [set $table] $key] || [lindex $words 1] > [dict get [set $table] $key]} {
          dict set $table $key [lindex $words 1]
        }
      }
    }
  }
  close $file
}

proc merged_area {rects} {
  set edges {}
  foreach rect $rects {
    lappend edges [lindex $rect 0] [lindex $rect 2]
  }
  set edges [lsort -integer -unique $edges]
  set total 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach rect $rects {
      if {[lindex $rect 0] <= $left && [lindex $rect 2] >= $right} {
        lappend spans [list [lindex $rect 1] [lindex $rect 3]]
      }
    }
    set top {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span bottom upper
      if {$top ne {} && $bottom < $top} {
        set bottom $top
      }
      if {$upper > $bottom} {
        incr total [expr {($upper - $bottom) * ($right - $left)}]
        set top $upper
      }
    }
  }
  return $total
}

# per signal pin: gate and diffusion areas of every cell pin on its net, and the merged
# area of its pin, wire and via shapes on each metal and cut layer
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$term getNet]
  set gate 0.0
  set diffusion 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set key [list [$master getName] [[$iterm getMTerm] getName]]
    if {![dict exists $described [lindex $key 0]]} {
      puts "FAIL [lindex $key 0] on the net of [$term getName] is in none of $::env(FACTS_CELL_LEFS)"
      exit 1
    }
    if {[dict exists $gate_areas $key]} {
      set gate [expr {$gate + [dict get $gate_areas $key]}]
    }
    if {[dict exists $diffusion_areas $key]} {
      set diffusion [expr {$diffusion + [dict get $diffusion_areas $key]}]
    }
  }

  set shapes [dict create]
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set pin_layer [[$shape getTechLayer] getName]
      dict lappend shapes $pin_layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [$step cget -shape]
        if {![$shape isVia]} {
          dict lappend shapes [[$shape getTechLayer] getName] \
            [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set x [[$step cget -point] getX]
        set y [[$step cget -point] getY]
        foreach box [$via getBoxes] {
          set corners [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          dict lappend shapes [[$box getTechLayer] getName] $corners
        }
      }
    }
  }

  set name [$term getName]
  puts $output [join [list antenna $name gate $pin_layer [format %.6f $gate]] \t]
  puts $output [join [list antenna $name diffusion $pin_layer [format %.6f $diffusion]] \t]
  dict for {layer rects} $shapes {
    set kind [expr {[[[ord::get_db_tech] findLayer $layer] getType] eq "CUT" ? "cut" : "metal"}]
    set area [expr {double([merged_area $rects]) / $units / $units}]
    puts $output [join [list antenna $name $kind $layer [format %.6f $area]] \t]
  }
}

close $output
file rename -force $::env(FACTS_OUT).part $::env(FACTS_OUT)
puts "wrote $::env(FACTS_OUT)"
