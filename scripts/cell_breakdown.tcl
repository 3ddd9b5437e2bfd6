# placed cells of a routed database by origin
# usage: openroad -no_init -exit scripts/cell_breakdown.tcl, with CELL_DB set; CELL_CLOCK_PREFIXES and
# CELL_REPAIR_PREFIXES replace the name prefixes below

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set database $::env(CELL_DB)
if {![file exists $database]} {
  fail "missing $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# names given to the cells that the flow adds
set clock_prefixes {clk_ clkbuf_ clkload eco_clock_buffer_ eco_fanout_buffer_}
set repair_prefixes {fanout input output load_slew max_cap rebuffer wire split hold eco_wire_buffer_}
if {[info exists ::env(CELL_CLOCK_PREFIXES)]} {
  set clock_prefixes $::env(CELL_CLOCK_PREFIXES)
}
if {[info exists ::env(CELL_REPAIR_PREFIXES)]} {
  set repair_prefixes $::env(CELL_REPAIR_PREFIXES)
}
set fanout_limit 8
set neighbourhood 40.0

proc has_prefix {name prefixes} {
  foreach prefix $prefixes {
    if {[string match ${prefix}* $name]} {
      return 1
    }
  }
  return 0
}

# A reset tie drives RESET_B pins of flops and nothing else, so a tie high on an SRAM input or a
# flop's data pin is counted with the other ties.
proc reset_loads {tie} {
  set flops {}
  foreach term [$tie getITerms] {
    if {![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return {}
    }
    foreach load [$net getITerms] {
      if {[$load getInst] eq $tie} continue
      set master [[$load getInst] getMaster]
      if {[[$load getMTerm] getName] ne "RESET_B" || ![string match sg13g2_*df* [$master getName]]} {
        return {}
      }
      lappend flops [$load getInst]
    }
  }
  return $flops
}

set categories {
  logic "logic cells from synthesis"
  flops "flops (scan flops)"
  reset_ties "tie cells on flop RESET_B"
  other_ties "other tie cells"
  hold "hold delay cells"
  repair "repair buffers and inverters"
  clock_buffers "clock tree buffers and inverters"
  clock_gates "clock gates"
  antenna "antenna diodes"
}
foreach category [concat [dict keys $categories] unclassified] {
  dict set counts $category 0
  dict set areas $category 0.0
}
set total 0
set total_area 0.0
set srams 0
set sram_area 0.0
set unknown {}
set tied_flops {}
set tie_loads [dict create]

# classify
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  set name [$inst getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$type eq "BLOCK"} {
    incr srams
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} continue
  incr total
  set total_area [expr {$total_area + $area}]

  set buffer [regexp {^sg13g2_(buf|inv)_} $cell]
  set flow_name [expr {[has_prefix $name $clock_prefixes] || [has_prefix $name $repair_prefixes]}]
  if {$type eq "CORE_ANTENNACELL"} {
    set category antenna
  } elseif {[string match sg13g2_*df* $cell]} {
    set category flops
  } elseif {[string match sg13g2_*lgcp* $cell]} {
    set category clock_gates
  } elseif {$cell eq "sg13g2_tiehi" && [llength [set flops [reset_loads $inst]]]} {
    set category reset_ties
    dict incr tie_loads [llength $flops]
    lappend tied_flops {*}$flops
  } elseif {[string match sg13g2_tie* $cell]} {
    set category other_ties
  } elseif {[string match sg13g2_dlygate* $cell]} {
    set category hold
  } elseif {$buffer && [has_prefix $name $clock_prefixes]} {
    set category clock_buffers
  } elseif {$buffer && [has_prefix $name $repair_prefixes]} {
    set category repair
  } elseif {[$inst getSourceType] ne "TIMING" && !$flow_name} {
    set category logic
  } else {
    set category unclassified
    lappend unknown "$name ($cell)"
  }
  dict incr counts $category
  dict set areas $category [expr {[dict get $areas $category] + $area}]
}

# table
puts "database $database"
puts [format "%-36s %8s %12s" category cells "area (um2)"]
set sum 0
set sum_area 0.0
dict for {category label} $categories {
  set count [dict get $counts $category]
  set area [dict get $areas $category]
  puts [format "%-36s %8d %12.1f" $label $count $area]
  incr sum $count
  set sum_area [expr {$sum_area + $area}]
}
puts [format "%-36s %8d %12.1f" "sum of the categories" $sum $sum_area]
if {[dict get $counts unclassified]} {
  puts [format "%-36s %8d %12.1f" unclassified [dict get $counts unclassified] [dict get $areas unclassified]]
}
puts [format "%-36s %8d %12.1f" "placed cells (no fill, decap or tap)" $total $total_area]
puts [format "%-36s %8d %12.1f" "SRAMs (not placed cells)" $srams $sram_area]

# reset ties and their flops
set served [llength [lsort -unique $tied_flops]]
set spread {}
dict for {loads ties} [lsort -integer -stride 2 -index 0 $tie_loads] {
  lappend spread "$ties with $loads"
}
puts "reset ties: [dict get $counts reset_ties] serve $served flops ([join $spread {, }] flops each)"

# One tie for every group of up to eight tied flops in each square of the grid, which is what
# sharing among neighbours would keep.
set squares [dict create]
foreach flop $tied_flops {
  lassign [$flop getLocation] x y
  set key [expr {int($x / $dbu / $neighbourhood)}],[expr {int($y / $dbu / $neighbourhood)}]
  dict incr squares $key
}
set shared 0
dict for {key flops} $squares {
  incr shared [expr {($flops + $fanout_limit - 1) / $fanout_limit}]
}
puts [format "the same flops in fixed squares of %.0f um, up to %d a tie: %d reset ties" $neighbourhood $fanout_limit $shared]

if {[llength $unknown]} {
  puts "unclassified cells, first of [llength $unknown]:"
  foreach entry [lrange $unknown 0 9] {
    puts "  $entry"
  }
}
if {$sum != $total || abs($sum_area - $total_area) > 0.05} {
  fail "the categories hold $sum of $total placed cells"
}
if {$srams != 6} {
  fail "$srams SRAMs, 6 expected"
}
puts "PASS every placed cell is in one category"
