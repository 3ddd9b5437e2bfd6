# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SWS_SDC_FILE)

# The flow leaves scan_en free, unlike either sign-off mode, so that the shift paths from each
# flop into the next one's scan input are timed here and get their hold repair.
unset_case_analysis [get_ports scan_en]

# scan_en was a constant until now, so its 4,800 loads have no buffer tree yet
estimate_parasitics -placement
repair_design_helper
detailed_placement

estimate_parasitics -placement
source flow/rebuffer_chains.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
