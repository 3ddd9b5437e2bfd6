# libraries, database and constraints of one corner, shared by the timing checks
# expects corner (slow or fast), database and constraints, and a proc fail
set platform /opt/orfs/flow/platforms/ihp-sg13g2
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
set libraries [dict get {
  slow {lib/sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib}
  fast {lib/sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib}
} $corner]
set cell_library $platform/[lindex $libraries 0]
# the flow's run-time copy of the SRAM view, with A_DOUT's capacitance limit in the file's unit
set sram_library build/flow/lib/[lindex $libraries 1]
foreach file [list $cell_library $sram_library $database $constraints $platform/setRC.tcl] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

read_liberty $cell_library
read_liberty $sram_library
read_db $database
read_sdc $constraints
