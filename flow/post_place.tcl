# The flow's detailed placement has just sourced the platform's nominal figures.
source $::env(LAYER_PARASITICS_FILE)

# legal placement, macros included
set block [ord::get_db_block]
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_place_check.rpt
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 940 "[$inst getName] moved from its slot ([$inst getPlacementStatus])"
  }
}

# setup repair on the placed netlist, ahead of the clock tree; hold waits for the tree
set summary [open $::env(REPORTS_DIR)/3_place_summary.txt w]
puts $summary "unrepaired_setup_wns_ns [format %.3f [worst_slack -max -corner slow]]"
puts $summary "unrepaired_setup_tns_ns [format %.3f [total_negative_slack -max -corner slow]]"
set_dont_use $::env(DONT_USE_CELLS)
source flow/rebuffer_chains.tcl
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# every placed cell and SRAM on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_place_pdn_$net.rpt
}

# placed timing, slow corner setup and fast corner hold
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts $summary "placed_cells $cells"
puts $summary "cell_area_um2 [format %.0f [expr {$area / $dbu / $dbu}]]"
puts $summary "setup_wns_ns [format %.3f [worst_slack -max -corner slow]]"
puts $summary "setup_tns_ns [format %.3f [total_negative_slack -max -corner slow]]"
puts $summary "hold_wns_ns [format %.3f [worst_slack -min -corner fast]]"
close $summary
report_checks -corner slow -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pins} -digits 3 > $::env(REPORTS_DIR)/3_place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 3 > $::env(REPORTS_DIR)/3_place_hold.rpt

# the placed design for the floorplan check
write_def $::env(RESULTS_DIR)/3_5_place_dp.def
