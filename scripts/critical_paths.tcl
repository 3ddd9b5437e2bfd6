# worst slack of the hold-enable, twiddle and reference-sample paths at one corner
# usage: openroad -no_init -exit scripts/critical_paths.tcl, with PATHS_DB and PATHS_CORNER set,
# PATHS_CHECK (setup or hold; by default setup at slow and hold at fast), PATHS_SDC and
# PATHS_SPEF optional, from the project's root

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set corner $::env(PATHS_CORNER)
set check [dict get {slow setup fast hold} $corner]
if {[info exists ::env(PATHS_CHECK)] && $::env(PATHS_CHECK) ne ""} {
  set check $::env(PATHS_CHECK)
}
set delay [dict get {setup max hold min} $check]
set database $::env(PATHS_DB)
set constraints [file rootname $database].sdc
if {[info exists ::env(PATHS_SDC)]} {
  set constraints $::env(PATHS_SDC)
}
source scripts/read_corner.tcl
# A buffer on the clk port's net means a built tree. The tree's own net names depend on who
# built it: a test for the tree builder's clknet_0_clk took route-10's designed trunk for none.
set block [ord::get_db_block]
set clock_buffers 0
foreach term [[[$block findBTerm clk] getNet] getITerms] {
  if {[$term isInputSignal] && [string match sg13g2_buf* [[[$term getInst] getMaster] getName]]} {
    incr clock_buffers
  }
}
if {$clock_buffers} {
  set_propagated_clock [all_clocks]
  set clocking propagated
} else {
  set clocking "ideal (no clock tree in the database)"
}
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
  set parasitics "SPEF $::env(PATHS_SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "read $database, $constraints, $cell_library, $sram_library"
puts "corner $corner, $check checks, clocks $clocking, parasitics $parasitics"

# groups by register name
proc registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend found [$inst getName]
    }
  }
  return $found
}
proc pins {names pin} {
  return [get_pins [lmap name $names {string cat [string map {\\ {}} $name] / $pin}]]
}

set hold_register [registers {^u_sequencer\.hold\$}]
set twiddle_registers [registers {^u_butterfly[0-9]+\.w_(re|im)\\\[}]
set reference_registers [registers {^u_corr_feed\.reference_(left|right)\\\[}]
set lane_registers [registers {^u_corr_feed\.g_lane\\\[[0-9]+\\\]\.u_lane\.ref_(left|right)_input\\\[}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  }
}
puts "found [llength $hold_register] hold register, [llength $gates] clock gates, [llength $twiddle_registers] twiddle registers,\
  [llength $reference_registers] reference registers, [llength $lane_registers] lane reference input registers"
if {[llength $hold_register] != 1} {
  fail "[llength $hold_register] registers named u_sequencer.hold"
}
foreach {count name} [list [llength $twiddle_registers] twiddle [llength $reference_registers] reference \
                        [llength $lane_registers] "lane reference input"] {
  if {$count == 0} {
    fail "no $name registers in the database"
  }
}

set groups [dict create]
# the hold enable reaches the clock gates' enables and, through the banks' logic, the SRAMs'
# memory and read enables
set sram_enables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_enables [$inst getName]
  }
}
if {[llength $sram_enables] != 6} {
  fail "[llength $sram_enables] SRAMs in the database, expected 6"
}
set sram_enables [concat [pins $sram_enables A_MEN] [pins $sram_enables A_REN]]
dict set groups hold_enable [list -from [pins $hold_register CLK] -to [concat [pins $gates GATE] $sram_enables]]
dict set groups twiddle [list -to [pins $twiddle_registers D]]
dict set groups reference_sample [list -from [pins $reference_registers CLK] -to [pins $lane_registers D]]

set period [get_property [get_clocks clk] period]
proc sta::capture_cmd {args} {
  sta::redirect_string_begin
  catch {{*}$args}
  return [sta::redirect_string_end]
}
set failed 0
dict for {group arguments} $groups {
  set ends [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set from [expr {[lindex $arguments 0] eq "-from" ? [lrange $arguments 0 1] : {}}]

  # path ends are freed by the next search, so their figures are taken first
  set constrained {}
  set unconstrained 0
  foreach path_end $ends {
    if {[$path_end is_unconstrained]} {
      incr unconstrained
      continue
    }
    lappend constrained [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}] \
      [get_full_name [[[$path_end path] start_path] pin]] [$path_end is_path_delay]]
  }

  set excepted {}
  foreach entry $constrained {
    lassign $entry pin slack start path_delay
    if {$path_delay} {
      lappend excepted "$pin (max or min delay)"
      continue
    }
    # launch and capture edges as the report gives them
    set report [sta::capture_cmd report_checks {*}$from -to [get_pins $pin] -path_delay $delay -format full_clock]
    set edges [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock \S+ \((?:rise|fall) edge\)} $report]
    if {[llength $edges] != 4} {
      lappend excepted "$pin (no launch and capture edge in the report)"
      continue
    }
    set cycle [expr {[lindex $edges 3] - [lindex $edges 1]}]
    set expected [expr {$delay eq "max" ? $period : 0.0}]
    if {abs($cycle - $expected) > 1e-3} {
      lappend excepted [format "%s (captured %.3f ns after launch)" $pin $cycle]
    }
  }

  # a false path leaves an endpoint without a constrained path
  if {[llength $constrained] == 0} {
    puts "FAIL $group: no constrained path ($unconstrained unconstrained)"
    set failed 1
    continue
  }
  lassign [lindex [lsort -real -index 1 $constrained] 0] end slack start
  set status pass
  if {$slack < 0 || [llength $excepted] || $unconstrained} {
    set status FAIL
    set failed 1
  }
  puts [format "%s %s: worst %s slack %.3f ns over %d endpoints, %s to %s" $status $group \
    [expr {$delay eq "max" ? "setup" : "hold"}] $slack [llength $constrained] $start $end]
  if {$group eq "hold_enable"} {
    set reached [lmap entry $constrained { if {![regexp {/A_(MEN|REN)$} [lindex $entry 0]]} continue; lindex $entry 0 }]
    puts "  [llength $reached] of [llength $sram_enables] SRAM enable pins reached: [lsort $reached]"
  }
  if {$unconstrained} {
    puts "  $unconstrained endpoints without a constrained path"
  }
  foreach entry [lrange $excepted 0 4] {
    puts "  exception on $entry"
  }
  if {[llength $excepted]} {
    puts "  [llength $excepted] endpoints under an exception"
  }
}

if {$failed} {
  exit 1
}
puts "PASS critical paths, $check at the $corner corner"
