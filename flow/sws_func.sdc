# clocks
create_clock -name clk -period 6.99 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# mode
# functional operation: scan multiplexers select functional data and each reset synchronizer drives its domain
set_case_analysis 0 [get_ports scan_mode]
# functional operation: clock gates follow their functional enables
set_case_analysis 0 [get_ports scan_en]

source flow/sws_interfaces.sdc
