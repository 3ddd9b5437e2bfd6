# clocks
create_clock -name clk -period 6.99 [get_ports clk]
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
set_max_delay 6.99 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 50.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# release is asynchronous to the clock, so removal is not checked from the pins
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
