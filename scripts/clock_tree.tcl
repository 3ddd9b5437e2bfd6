# clk insertion delay and skew at one corner
# usage: openroad -no_init -exit scripts/clock_tree.tcl, with CLOCK_DB and CLOCK_CORNER (slow or fast) set,
# CLOCK_SDC and CLOCK_SPEF optional, from the project's root
set insertion_limit 2.7
set skew_limit 0.6

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set constraints [file rootname $database].sdc
if {[info exists ::env(CLOCK_SDC)]} {
  set constraints $::env(CLOCK_SDC)
}
source scripts/read_corner.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "read $database, $constraints, $cell_library, $sram_library, parasitics $parasitics"

# sinks: walk the clk net through buffers, inverters and clock gates
set block [ord::get_db_block]
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no clk port"
}
set nets [list [$port getNet]]
set seen [dict create]
set buffers 0
set gates 0
set sinks {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {[dict exists $seen [$inst getName]]} continue
    if {[regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $master]} {
      dict set seen [$inst getName] 1
      incr buffers
    } elseif {[string match sg13g2_*lgcp* $master] && $pin eq "CLK"} {
      dict set seen [$inst getName] 1
      incr gates
    } elseif {$pin in {CLK A_CLK}} {
      lappend sinks "[string map {\\ {}} [$inst getName]]/$pin"
      continue
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
set macro_sinks [llength [lsearch -all -glob $sinks */A_CLK]]
puts "clk network: $buffers buffers, $gates clock gates, [llength $sinks] sinks ($macro_sinks SRAM A_CLK pins)"
if {$buffers == 0} {
  fail "no clock tree on clk (ideal clock): the database has no buffer between the clk port and its sinks"
}
set clocked [llength [all_registers -edge_triggered -clock clk]]
if {$macro_sinks != 6} {
  fail "$macro_sinks SRAM clock pins reached, 6 expected"
}

# late arrival of the rising edge at each sink, which is its insertion delay
set arrivals {}
foreach name $sinks {
  set pin [get_pins $name]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    fail "no clk arrival at $name"
  }
  lappend arrivals [list $name $arrival]
}
set arrivals [lsort -real -index 1 $arrivals]
set sum 0.0
foreach entry $arrivals {
  set sum [expr {$sum + [lindex $entry 1]}]
}
set mean [expr {$sum / [llength $arrivals]}]
lassign [lindex $arrivals 0] earliest minimum
lassign [lindex $arrivals end] latest maximum
set skew [expr {$maximum - $minimum}]
puts [format "corner %s: %d sinks (%d clk registers in STA), arrival mean %.3f min %.3f max %.3f ns, skew %.3f ns" \
  $corner [llength $arrivals] $clocked $mean $minimum $maximum $skew]
puts "earliest sinks:"
foreach entry [lrange $arrivals 0 2] {
  puts [format "  %.3f %s" [lindex $entry 1] [lindex $entry 0]]
}
puts "latest sinks:"
foreach entry [lrange $arrivals end-2 end] {
  puts [format "  %.3f %s" [lindex $entry 1] [lindex $entry 0]]
}
foreach entry $arrivals {
  if {[string match */A_CLK [lindex $entry 0]]} {
    puts [format "  SRAM %.3f %s" [lindex $entry 1] [lindex $entry 0]]
  }
}

set failed 0
if {$maximum > $insertion_limit} {
  puts [format "FAIL insertion delay %.3f ns over %.1f ns at %s" $maximum $insertion_limit $latest]
  set failed 1
}
if {$skew > $skew_limit} {
  puts [format "FAIL skew %.3f ns over %.1f ns" $skew $skew_limit]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS clock tree at the $corner corner"
