# the block timed at one corner, as sign-off reads it: the kit's Liberty of that corner and the
# flow's run-time copy of the SRAM view, the database, sign-off's extraction (or, without
# TIMING_SPEF, the platform's wire estimates from placement), and the constraints read after the
# tree is built, so that the port budgets count from the clock's mean arrival
# expects TIMING_DB, TIMING_CORNER (slow or fast), TIMING_CHECK (setup or hold), TIMING_SDC and
# SWS_PERIOD in the environment, TIMING_SPEF optional; sets corner, delay, built and parasitics

proc fail {message} {
  puts "FAIL $message"
  exit 1
}
foreach name {TIMING_DB TIMING_CORNER TIMING_CHECK TIMING_SDC SWS_PERIOD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(TIMING_CORNER)
set delay [dict get {setup max hold min} $::env(TIMING_CHECK)]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set libraries [dict get {
  slow {lib/sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib}
  fast {lib/sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib}
} $corner]
set spef [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF) : ""}]
set files [list $platform/[lindex $libraries 0] build/flow/lib/[lindex $libraries 1] $::env(TIMING_DB) \
  $::env(TIMING_SDC) {*}$spef]
foreach file $files {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
read_liberty [lindex $files 0]
read_liberty [lindex $files 1]
read_db $::env(TIMING_DB)

# a buffer on the clk port's net means a built tree
set built 0
foreach term [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  if {[$term isInputSignal] && [string match sg13g2_buf* [[[$term getInst] getMaster] getName]]} {
    set built 1
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics $spef
} else {
  source $platform/setRC.tcl
}
set ::clock_tree_built $built
read_sdc $::env(TIMING_SDC)
if {$built} {
  set_propagated_clock [all_clocks]
}
if {$spef eq ""} {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
