# clocks
# The core clock's period is the speed grade's, given as SWS_PERIOD in ns: 6.66 for the 150 MHz
# grade, at which the flow implements the layout, and 6.99 for the 143 MHz grade. Sign-off's
# configurations set it for each mode.
if {![info exists ::env(SWS_PERIOD)]} {
  error "SWS_PERIOD, the core clock's period in ns, is not set"
}
set core_period $::env(SWS_PERIOD)
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# mode
# functional operation: scan multiplexers select functional data and each reset synchronizer drives its domain
set_case_analysis 0 [get_ports scan_mode]
# functional operation: clock gates follow their functional enables
set_case_analysis 0 [get_ports scan_en]

source flow/sws_interfaces.sdc

# resets
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0.0 [get_ports ring_rst_n]
# Each reset asserts asynchronously and releases through its own two-flop synchronizer, so the pin is
# bounded to one period of its domain's functional clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay [get_property [get_clocks ring_clk] period] -ignore_clock_latency -from [get_ports ring_rst_n]
# release is asynchronous to the clock, so removal is not checked from the pins
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
