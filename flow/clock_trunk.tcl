set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# hooks run inside a procedure, so the procedures below read globals
set ::clock_buffer_cell sg13g2_buf_16
set_dont_use $::env(DONT_USE_CELLS)

# floorplan landmarks
set core [$block getCoreArea]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box yMin] < $core_middle_y} {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
      set band_top [expr {min($band_top, [$box yMin])}]
    }
  }
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {($band_bottom + $band_top) / 2}]
set ::clock_centre [list $centre_x $centre_y]
set quarter_width [expr {([$core xMax] - [$core xMin]) / 4}]
set quarter_height [expr {($band_top - $band_bottom) / 4}]

# clk sinks before the tree
set clock_net [[$block findBTerm clk] getNet]
set gates {}
set registers {}
set macro_pins {}
foreach term [$clock_net getITerms] {
  if {![$term isInputSignal]} continue
  set master [[$term getInst] getMaster]
  if {[$master isBlock]} {
    lappend macro_pins $term
  } elseif {[$master findMTerm GCLK] ne "NULL"} {
    lappend gates [$term getInst]
  } else {
    lappend registers $term
  }
}
utl::info FLW 1 "clk: [llength $gates] clock gates, [llength $registers] ungated registers, [llength $macro_pins] macro clock pins"

proc clock_location {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_clock_buffer {name x y master} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $inst
}

proc add_clock_buffer {name x y input_net} {
  set inst [new_clock_buffer $name $x $y $::clock_buffer_cell]
  [$inst findITerm A] connect $input_net
  return [[$inst findITerm X] getNet]
}

# every sink below a net, through buffers and clock gates, with the latest arrival
proc sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } else {
        lappend sinks $term
      }
    }
  }
  return $sinks
}

proc arrival_range {terms} {
  set early 1e9
  set late -1e9
  foreach term $terms {
    set arrival [get_property [get_pins [$term getName]] arrival_max_rise]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [list $early $late]
}

# trunk from the clk port to the centre of the band
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start_x [expr {max([$core xMin], ([$port_box xMin] + [$port_box xMax]) / 2)}]
set start_y [expr {max([$core yMin], [$port_box yMin])}]
set trunk_spacing [expr {450 * $dbu}]
set trunk_length [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]
set segments [expr {int(ceil(double($trunk_length) / $trunk_spacing))}]
set net [add_clock_buffer clk_trunk_0 $start_x $start_y $clock_net]
for {set step 1} {$step < $segments} {incr step} {
  set fraction [expr {double($step) / $segments}]
  set net [add_clock_buffer clk_trunk_$step [expr {$start_x + $fraction * ($centre_x - $start_x)}] \
    [expr {$start_y + $fraction * ($centre_y - $start_y)}] $net]
}
set centre_net [add_clock_buffer clk_centre $centre_x $centre_y $net]

# spread from the centre to the four quadrants of the band
set nodes [dict create centre [list $centre_x $centre_y $centre_net]]
foreach {side sign} {west -1 east 1} {
  set quadrant_x [expr {$centre_x + $sign * $quarter_width}]
  foreach {row row_sign} {north 1 south -1} {
    set quadrant [string index $row 0][string index $side 0]
    set quadrant_y [expr {$centre_y + $row_sign * $quarter_height}]
    set quadrant_net [add_clock_buffer clk_quadrant_$quadrant $quadrant_x $quadrant_y $centre_net]
    dict set nodes $quadrant [list $quadrant_x $quadrant_y $quadrant_net]
  }
}

proc quadrant_of {x y} {
  lassign $::clock_centre centre_x centre_y
  return [expr {$y > $centre_y ? "n" : "s"}][expr {$x > $centre_x ? "e" : "w"}]
}

# groups of at most a given size, halving each set across its longer side
proc split_items {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_span >= $y_span ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lsort -index 0 $items]]
  set first [expr {$count / 2}]
  set cut [expr {[llength $items] * $first / $count}]
  return [concat [split_items [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_items [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc centre_of {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc term_item {term} {
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst [$term getInst]
  if {[$inst isBlock]} {
    set macro [$inst getBBox]
    set offset [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set y [expr {$y > [lindex $::clock_centre 1] ? [$macro yMin] - $offset : [$macro yMax] + $offset}]
  }
  return [list [$term getName] $x $y $term]
}

proc inst_item {inst} {
  set box [$inst getBBox]
  return [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst findITerm A]]
}

# one buffer for each group, driving the group's pins
proc buffer_groups {level items size master} {
  set buffers {}
  foreach group [split_items $items [expr {int(ceil(double([llength $items]) / $size))}]] {
    lassign [centre_of $group] x y
    set inst [new_clock_buffer clk_${level}_[incr ::clock_buffer_count($level)] $x $y $master]
    set net [[$inst findITerm X] getNet]
    foreach item $group {
      set term [lindex $item 3]
      $term disconnect
      $term connect $net
    }
    lappend buffers $inst
  }
  return $buffers
}

# A domain is a root buffer, mid buffers and leaf buffers above its sinks, so that every sink of
# clk is the same number of stages from its clock gate or tap.
proc build_domain {sinks leaf_size root_x root_y} {
  set leaves [buffer_groups leaf [lmap term $sinks {term_item $term}] $leaf_size sg13g2_buf_2]
  set mids [buffer_groups mid [lmap inst $leaves {inst_item $inst}] 8 sg13g2_buf_4]
  set root [new_clock_buffer clk_root_[incr ::clock_buffer_count(root)] $root_x $root_y sg13g2_buf_4]
  foreach mid $mids {
    [$mid findITerm A] connect [[$root findITerm X] getNet]
  }
  lappend ::sized_clock_buffers {*}$leaves {*}$mids $root
  return $root
}
set ::sized_clock_buffers {}
array set ::clock_buffer_count {leaf 0 mid 0 root 0}

# gated domains, each gate moved to the centre of its sinks with its root beside it
set entries {}
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set gate_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach term [$gate_net getITerms] {
    if {[$term isInputSignal]} {
      lappend sinks $term
    }
  }
  lassign [centre_of [lmap term $sinks {term_item $term}]] x y
  set width [[$gate getMaster] getWidth]
  $gate setLocation [expr {int($x) - $width}] [expr {int($y)}]
  $gate setPlacementStatus PLACED
  # Three levels of eight serve 512 sinks, so a larger domain gets a root for each part, each
  # beside the gate and driven by it.
  set parts [expr {int(ceil([llength $sinks] / 512.0))}]
  if {$parts <= 1} {
    set groups [list $sinks]
  } else {
    set groups [lmap group [split_items [lmap term $sinks {term_item $term}] $parts] {lmap item $group {lindex $item 3}}]
  }
  foreach group $groups {
    set root [build_domain $group 8 [expr {$x + $width / 2}] $y]
    [$root findITerm A] connect $gate_net
  }
  lappend entries [$gate findITerm CLK]
}

# ungated registers in domains of up to 64 by place, and one domain for each SRAM row half
foreach group [split_items [lmap term $registers {term_item $term}] [expr {int(ceil([llength $registers] / 64.0))}]] {
  lassign [centre_of $group] x y
  set root [build_domain [lmap item $group {lindex $item 3}] 8 $x $y]
  lappend entries [$root findITerm A]
}
set macro_groups [dict create]
foreach term $macro_pins {
  lassign [clock_location $term] x y
  dict lappend macro_groups [quadrant_of $x $y] $term
}
dict for {quadrant terms} $macro_groups {
  lassign [centre_of [lmap term $terms {term_item $term}]] x y
  set root [build_domain $terms 1 $x $y]
  lappend entries [$root findITerm A]
}
foreach term $entries {
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
}

# entry taps on the quadrant nodes, up to seven nearby entries each
set quadrant_entries [dict create]
foreach term $entries {
  lassign [clock_location $term] x y
  dict lappend quadrant_entries [quadrant_of $x $y] [term_item $term]
}
dict for {quadrant items} $quadrant_entries {
  set tap 0
  foreach group [split_items $items [expr {int(ceil([llength $items] / 7.0))}]] {
    lassign [centre_of $group] x y
    set tap_net [add_clock_buffer clk_tap_${quadrant}_[incr tap] $x $y [lindex [dict get $nodes $quadrant] 2]]
    foreach item $group {
      [lindex $item 3] connect $tap_net
    }
  }
}

# no clock net above the fanout limit
foreach node [dict keys $nodes] {
  set loads [expr {[llength [[lindex [dict get $nodes $node] 2] getITerms]] - 1}]
  if {$loads > 8} {
    utl::warn FLW 4 "$node node drives $loads loads"
  }
}
utl::info FLW 6 "[llength $entries] entries, $::clock_buffer_count(root) roots, $::clock_buffer_count(mid) mid buffers, $::clock_buffer_count(leaf) leaf buffers"

# each domain buffer at the smallest size whose loads see the slew target
# Roots and mid buffers are held to a tighter slew than leaves, because the wide domains owe their
# extra delay to them and every narrower domain would otherwise wait for it in a balancing chain.
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set slew_targets {leaf 0.16 mid 0.10 root 0.10}
set_propagated_clock [all_clocks]
for {set pass 1} {$pass <= 6} {incr pass} {
  estimate_parasitics -placement
  set resized 0
  foreach inst $::sized_clock_buffers {
    set worst 0
    foreach term [[[$inst findITerm X] getNet] getITerms] {
      if {[$term isInputSignal]} {
        set worst [expr {max($worst, [get_property [get_pins [$term getName]] slew_max])}]
      }
    }
    set size [lsearch $sizes [[$inst getMaster] getName]]
    set slew_target [dict get $slew_targets [lindex [split [$inst getName] _] 1]]
    if {$worst > $slew_target && $size < [llength $sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [incr size]]]
      incr resized
    }
  }
  utl::info FLW 7 "sizing pass $pass: $resized buffers upsized"
  if {$resized == 0} break
}
foreach master $sizes {
  set count [llength [lsearch -all [lmap inst $::sized_clock_buffers {[$inst getMaster] getName}] $master]]
  utl::info FLW 8 "$master: $count domain buffers"
}

# balance the entries where the skew budget needs it
# Each entry's sinks are brought towards the latest entry's middle by a chain of small buffers at
# the entry pin, when they are more than a tolerance early. The target stays that of the first
# pass, so that a chain that overshoots does not raise it, and the second pass uses the step delay
# that the first one measured.
set step_delay 0.115
set tolerance 0.2
set padding 0
set chains [dict create]
foreach pass {1 2} {
  estimate_parasitics -placement
  set middles [dict create]
  foreach entry $entries {
    set output [[$entry getInst] findITerm X]
    if {$output eq "NULL"} {
      set output [[$entry getInst] findITerm GCLK]
    }
    lassign [arrival_range [sinks_below [$output getNet]]] early late
    dict set middles $entry [expr {($early + $late) / 2}]
  }
  if {$pass == 1} {
    set target [tcl::mathfunc::max {*}[dict values $middles]]
  } else {
    set steps {}
    dict for {entry chain} $chains {
      lassign $chain stages before
      lappend steps [expr {([dict get $middles $entry] - $before) / $stages}]
    }
    if {[llength $steps]} {
      set step_delay [expr {[tcl::mathfunc::max {*}$steps] > 0 ? [::tcl::mathop::+ {*}$steps] / [llength $steps] : $step_delay}]
    }
  }
  set lowest [tcl::mathfunc::min {*}[dict values $middles]]
  utl::info FLW 5 "balance pass $pass: entry middles [format %.3f $lowest] to [format %.3f [tcl::mathfunc::max {*}[dict values $middles]]] ns,\
    target [format %.3f $target] ns, step [format %.3f $step_delay] ns"
  dict for {entry middle} $middles {
    if {$target - $middle <= $tolerance} continue
    set stages [expr {int(round(($target - $middle) / $step_delay))}]
    if {$stages == 0} continue
    dict set chains $entry [list $stages $middle]
    lassign [clock_location $entry] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name clk_balance_[incr padding]
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [$entry getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_out
    }
  }
  utl::info FLW 3 "balance pass $pass: $padding buffers so far"
}
