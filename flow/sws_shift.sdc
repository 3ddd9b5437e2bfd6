# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# mode
# scan shift: reset pins drive every register directly, bypassing the synchronizers
set_case_analysis 1 [get_ports scan_mode]
# scan shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source flow/sws_interfaces.sdc
