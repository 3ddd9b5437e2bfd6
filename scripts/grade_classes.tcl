# slack of the path classes that a speed grade binds on, at one corner, for the grade's runs/ records
# usage: openroad -no_init -exit scripts/grade_classes.tcl, with TIMING_DB, TIMING_CORNER (slow or
# fast), TIMING_CHECK (setup or hold), TIMING_SDC and SWS_PERIOD set, and TIMING_SPEF (without it,
# wires are estimated from placement), from the project's root (scripts/read_timing.tcl). Each class gives its constrained endpoints, those below zero, its worst
# slack and the worst path's start and end.

source scripts/read_timing.tcl

proc cells {pattern} {
  set found [get_cells -quiet $pattern]
  if {$found eq ""} {
    fail "no cell matches $pattern"
  }
  return $found
}
set srams [cells u_bank_*.u_sram.memory]
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend gates [string map {\\ {}} [$inst getName]]/GATE
  }
}
# the lane input register holds the two words, or their half sum and differences
set lane_inputs [cells {u_butterfly*.a_* u_butterfly*.b_* u_butterfly*.half_* u_butterfly*.diff_* u_butterfly*.cross_*}]
set classes [list \
  "SRAM read" [list -from $srams -to [cells u_bank_*.read_data*]] \
  "loop 1: bank access registers to SRAM" [list -from [cells u_bank_w*.access_*] -to [get_pins u_bank_w*.u_sram.memory/A_*]] \
  "loop 2: SRAM read (W banks)" [list -from [cells u_bank_w*.u_sram.memory] -to [cells u_bank_w*.read_data*]] \
  "loop 3: read register, bank select, lane input" [list -from [cells u_bank_w*.read_data*] -to $lane_inputs] \
  "schedule to lane input register (inverse flag)" [list -from [cells u_sequencer.*] -to $lane_inputs] \
  "loop 4: lane input to multiplier stage 1" [list -from [concat $lane_inputs [cells u_butterfly*.w_*]] -to [cells u_butterfly*.first_*]] \
  "loop 5: multiplier stage 1 to stage 2" [list -from [cells u_butterfly*.first_*] -to [cells u_butterfly*.second_*]] \
  "loop 6: stage 2, add, round, saturate" [list -from [cells u_butterfly*.second_*] -to [cells {u_butterfly*.top* u_butterfly*.bottom*}]] \
  "loop 7: mask and write select to bank access registers" [list -from [cells {u_butterfly*.top* u_butterfly*.bottom*}] -to [cells u_bank_w*.access_*]] \
  "schedule to bank access registers" [list -from [cells u_sequencer.*] -to [cells u_bank_*.access_*]] \
  "input bank read to W bank access registers" [list -from [cells u_bank_i*.read_data*] -to [cells u_bank_w*.access_*]] \
  "hold enable to clock-gate enables" [list -from [cells u_sequencer.hold*] -to [get_pins $gates]] \
  "hold enable to SRAM A_MEN and A_REN" [list -from [cells u_sequencer.hold*] -to [get_pins {u_bank_*.u_sram.memory/A_MEN u_bank_*.u_sram.memory/A_REN}]] \
  "twiddle" [list -to [get_pins u_butterfly*.w_*/D]] \
  "reference sample" [list -from [cells u_corr_feed.reference_*] -to [cells u_corr_feed.g_lane*.u_lane.ref_*_input*]] \
  "output stream to ports" [list -to [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]] \
  "output stream ready" [list -from [get_ports m_axis_tready]] \
  "every path" [list] \
]

puts "# $::env(TIMING_CHECK) at $corner, SWS_PERIOD $::env(SWS_PERIOD) ns, $::env(TIMING_DB), $parasitics,\
  clocks [expr {$built ? "propagated" : "ideal"}]"
puts "# class | endpoints | below zero | worst (ns) | worst path"
foreach {name arguments} $classes {
  set ends [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set count 0
  set failing 0
  set worst ""
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    incr count
    set slack [expr {[$end slack] * 1e9}]
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set path "[get_full_name [[[$end path] start_path] pin]] -> [get_full_name [$end pin]]"
    }
  }
  if {$count == 0} {
    puts "$name | 0 | 0 | - | no constrained path"
    continue
  }
  puts [format "%s | %d | %d | %.3f | %s" $name $count $failing $worst $path]
}
