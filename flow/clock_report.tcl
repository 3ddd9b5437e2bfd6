# one corner a session, because arrivals read back mix the corners otherwise
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set corner $::env(SWS_CORNER)
set views [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(WORK_HOME)/lib/${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(WORK_HOME)/lib/${sram}_fast_1p32V_m55C.lib]]
foreach view [dict get $views $corner] {
  read_liberty $view
}
read_db $::env(RESULTS_DIR)/4_cts.odb
read_sdc flow/sws_func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# insertion delay and skew over every clk sink, the SRAM clock pins included
set sinks [all_registers -clock clk -clock_pins]
set macro_sinks [get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "name == A_CLK"]
puts "clk sinks [llength $sinks], of them SRAM clock pins [llength $macro_sinks]"
report_clock_latency -clock clk -digits 3
set earliest 1e9
set latest -1e9
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  set earliest [expr {min($earliest, $arrival)}]
  set latest [expr {max($latest, $arrival)}]
}
puts "$corner: clk insertion [format %.3f $earliest] to [format %.3f $latest] ns, skew [format %.3f [expr {$latest - $earliest}]] ns"
foreach pin $macro_sinks {
  puts "$corner: [get_full_name $pin] [format %.3f [get_property $pin arrival_max_rise]] ns"
}
