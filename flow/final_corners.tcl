# The stock report reads the nominal extraction once for every corner. Sign-off scales the
# capacitance by 1.12 at the slow corner and 0.88 at the fast one, so each corner reads its own copy.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set spef $::env(RESULTS_DIR)/6_final_$corner.spef
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $::env(RESULTS_DIR)/6_final.spef > $spef
  read_spef -corner $corner $spef
}

set report [open $::env(REPORTS_DIR)/6_final_corners.txt w]
puts $report "setup_slow_ns [format %.3f [worst_slack -max -corner slow]]"
puts $report "setup_tns_slow_ns [format %.3f [total_negative_slack -max -corner slow]]"
puts $report "setup_endpoints [sta::endpoint_violation_count max]"
puts $report "hold_slow_ns [format %.3f [worst_slack -min -corner slow]]"
puts $report "hold_fast_ns [format %.3f [worst_slack -min -corner fast]]"
puts $report "hold_endpoints [sta::endpoint_violation_count min]"
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
