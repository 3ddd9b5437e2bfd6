set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# hooks run inside a procedure, so the procedures below read globals
set ::clock_buffer_cell sg13g2_buf_16
set cts_flags {-sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 -repair_clock_nets}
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
set gated_nets [lmap gate $gates {[$gate findITerm GCLK] getNet}]
utl::info FLW 1 "clk: [llength $gates] clock gates, [llength $registers] ungated registers, [llength $macro_pins] macro clock pins"

proc clock_location {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_clock_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_buffer_cell] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  return $output_net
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

# trees below the clock gates
# They are built first, so that the depth of each gated domain is known when its gate is tapped.
# Long-wire repair is left out here, because it would buffer the clk net that the trunk replaces.
clock_tree_synthesis {*}[lrange $cts_flags 0 end-1] -clk_nets [join [lmap net $gated_nets {$net getName}] " "]
# A second run in one session fails its characterization (CTS-0065) unless the settings are
# reset, and after the reset its dummy loads crash it, so later runs go without them.
reset_cts_config
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set domain_delay [dict create]
foreach gate $gates {
  set output_arrival [get_property [get_pins [[$gate findITerm GCLK] getName]] arrival_max_rise]
  lassign [arrival_range [sinks_below [[$gate findITerm GCLK] getNet]]] early late
  dict set domain_delay [$gate getName] [expr {$late - $output_arrival}]
}
set longest_domain [tcl::mathfunc::max {*}[dict values $domain_delay]]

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

# spread to the two halves, then to the quadrants of the band and the SRAM rows
# Each half has a north and a south buffer side by side. One buffer a half drove nine loads and
# 0.43 pF at 0.36 ns on route-13, and the ECO then split it on the deepest branch.
set nodes [dict create centre [list $centre_x $centre_y $centre_net]]
foreach {side sign} {west -1 east 1} {
  set side_x [expr {$centre_x + $sign * $quarter_width}]
  foreach {row row_sign} {north 1 south -1} {
    set quadrant [string index $row 0][string index $side 0]
    set side_y [expr {$centre_y + $row_sign * 5 * $dbu}]
    set side_net [add_clock_buffer clk_${side}_$row $side_x $side_y $centre_net]
    dict set nodes side_$quadrant [list $side_x $side_y $side_net]
    set quadrant_y [expr {$centre_y + $row_sign * $quarter_height}]
    set quadrant_net [add_clock_buffer clk_quadrant_$quadrant $side_x $quadrant_y $side_net]
    dict set nodes $quadrant [list $side_x $quadrant_y $quadrant_net]
  }
}

proc quadrant_of {x y} {
  lassign $::clock_centre centre_x centre_y
  return [expr {$y > $centre_y ? "n" : "s"}][expr {$x > $centre_x ? "e" : "w"}]
}

# SRAM rows, one tap for the macros on each side of each row
set row_pins [dict create]
foreach term $macro_pins {
  lassign [clock_location $term] x y
  dict lappend row_pins [quadrant_of $x $y] $term
}
set tap_nets {}
dict for {quadrant terms} $row_pins {
  set x 0
  foreach term $terms {
    set x [expr {$x + [lindex [clock_location $term] 0]}]
  }
  set x [expr {$x / [llength $terms]}]
  set y [expr {[string index $quadrant 0] eq "n" ? $band_top - 10 * $dbu : $band_bottom + 10 * $dbu}]
  set row_net [add_clock_buffer clk_row_$quadrant $x $y [lindex [dict get $nodes $quadrant] 2]]
  foreach term $terms {
    $term disconnect
    $term connect $row_net
  }
  lappend tap_nets $row_net
}

# ungated registers to a register tap on the node of their quadrant
set register_nets [dict create]
foreach term $registers {
  lassign [clock_location $term] x y
  set quadrant [quadrant_of $x $y]
  if {![dict exists $register_nets $quadrant]} {
    lassign [dict get $nodes $quadrant] node_x node_y node_net
    dict set register_nets $quadrant [add_clock_buffer clk_registers_$quadrant [expr {$node_x + 10 * $dbu}] $node_y $node_net]
    lappend tap_nets [dict get $register_nets $quadrant]
  }
  $term disconnect
  $term connect [dict get $register_nets $quadrant]
}

# Gates whose domain is as deep as a quadrant tap would add are fed straight from the
# nearest node of the spread, because they set the insertion delay of the whole tree.
set direct_threshold [expr {$longest_domain - 0.35}]
set quadrant_gates [dict create]
foreach gate $gates {
  set term [$gate findITerm CLK]
  lassign [clock_location $term] x y
  if {[dict get $domain_delay [$gate getName]] < $direct_threshold} {
    dict lappend quadrant_gates [quadrant_of $x $y] $gate
    continue
  }
  # the nearest early node with room under the fanout limit
  set best 1e18
  foreach candidate {centre side_nw side_sw side_ne side_se} {
    lassign [dict get $nodes $candidate] node_x node_y net
    set loads [llength [lsearch -all [lmap load [$net getITerms] {$load isInputSignal}] 1]]
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$loads < 8 && $distance < $best} {
      set best $distance
      set node $candidate
    }
  }
  utl::info FLW 2 "[$gate getName] fed from the $node node"
  $term disconnect
  $term connect [lindex [dict get $nodes $node] 2]
}

# gate taps on the side nodes, up to seven nearby gates each
# The registers and SRAMs wait for the gated domains anyway, so their taps sit one stage
# further down, on the quadrant nodes, and the gates take the earlier side nodes.
set tap_size 7
dict for {quadrant members} $quadrant_gates {
  set side side_$quadrant
  lassign [dict get $nodes $quadrant] node_x node_y
  set taps [expr {int(ceil(double([llength $members]) / $tap_size))}]
  set per_tap [expr {int(ceil(double([llength $members]) / $taps))}]
  for {set tap 0} {$tap < $taps} {incr tap} {
    # seed with the gate farthest from the quadrant node, then take its nearest neighbours
    set seed ""
    set far -1
    foreach gate $members {
      lassign [clock_location [$gate findITerm CLK]] x y
      set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
      if {$distance > $far} {
        set far $distance
        set seed $gate
      }
    }
    lassign [clock_location [$seed findITerm CLK]] seed_x seed_y
    set ranked [lsort -real -index 1 [lmap gate $members {
      lassign [clock_location [$gate findITerm CLK]] x y
      list $gate [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
    }]]
    set group [lmap entry [lrange $ranked 0 [expr {$per_tap - 1}]] {lindex $entry 0}]
    set members [lmap entry [lrange $ranked $per_tap end] {lindex $entry 0}]
    set x 0
    set y 0
    foreach gate $group {
      lassign [clock_location [$gate findITerm CLK]] gate_x gate_y
      set x [expr {$x + $gate_x}]
      set y [expr {$y + $gate_y}]
    }
    set tap_net [add_clock_buffer clk_gates_${quadrant}_$tap [expr {$x / [llength $group]}] \
      [expr {$y / [llength $group]}] [lindex [dict get $nodes $side] 2]]
    foreach gate $group {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $tap_net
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

# leaf trees below the register and SRAM taps
clock_tree_synthesis {*}$cts_flags -dont_use_dummy_load -clk_nets [join [lmap net $tap_nets {$net getName}] " "]
reset_cts_config

# balance every branch by a chain of buffers at its entry pin
# Gate clock pins, register taps and SRAM clock pins are aligned on the middle of their sink
# arrivals. The second pass corrects the step delay assumed in the first.
set entries [concat [lmap gate $gates {$gate findITerm CLK}] $macro_pins]
dict for {quadrant net} $register_nets {
  lappend entries [[$block findInst clk_registers_$quadrant] findITerm A]
}
set step_delay 0.105
set padding 0
foreach pass {1 2} {
  estimate_parasitics -placement
  set middles [dict create]
  foreach entry $entries {
    set inst [$entry getInst]
    if {[$inst isBlock]} {
      set sinks [list $entry]
    } else {
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
      }
      set sinks [sinks_below [$output getNet]]
    }
    lassign [arrival_range $sinks] early late
    dict set middles $entry [expr {($early + $late) / 2}]
  }
  set target [tcl::mathfunc::max {*}[dict values $middles]]
  if {$pass == 1} {
    foreach {entry middle} [lrange [lsort -real -decreasing -stride 2 -index 1 $middles] 0 9] {
      utl::info FLW 5 "latest branch [format %.3f $middle] ns at [$entry getName]"
    }
  }
  dict for {entry middle} $middles {
    set stages [expr {int(round(($target - $middle) / $step_delay))}]
    lassign [clock_location $entry] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name clk_balance_[incr padding]
      insert_buffer -buffer_cell $::clock_buffer_cell -load_pins [list [$entry getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_out
    }
  }
  utl::info FLW 3 "balance pass $pass: target [format %.3f $target] ns, $padding buffers so far"
}
