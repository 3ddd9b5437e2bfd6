# clocks
# The crossing bounds in the shared interface constraints are one functional core period, that of
# the speed grade (SWS_PERIOD, in ns), in shift as in functional operation.
if {![info exists ::env(SWS_PERIOD)]} {
  error "SWS_PERIOD, the core clock's functional period in ns, is not set"
}
set core_period $::env(SWS_PERIOD)
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# mode
# scan shift: reset pins drive every register directly, bypassing the synchronizers
set_case_analysis 1 [get_ports scan_mode]
# scan shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source flow/sws_interfaces.sdc

# resets
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0.0 [get_ports ring_rst_n]
# In shift each reset pin reaches every register of its domain through the synchronizer bypass,
# so the pin is bounded to one shift period, as it stays released while the chains shift.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# release is asynchronous to the clock, so removal is not checked from the pins
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
