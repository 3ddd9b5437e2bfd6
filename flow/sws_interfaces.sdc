# clocks
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.025 [get_ports m_axis_*]

# SRAM read data
# The flow platform's SRAM views state the A_DOUT limit as 6.4e-14 in pF units, which no load
# meets. The kit's own views give 64 fF, which is set here.
set_max_capacitance 0.064 [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"] -filter "direction == output"]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# input stream, west edge
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_clock -max 2.8 $stream_in
set_input_delay {*}$core_clock -min 0.0 $stream_in
set_output_delay {*}$core_clock -max 2.8 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# output stream, east edge
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_clock -max 3.5 $stream_out
set_output_delay {*}$core_clock -min 0.0 $stream_out
set_input_delay {*}$core_clock -max 3.5 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]

# register ring, north edge
set ring_in [get_ports {ring_shift ring_update ring_sdi}]
set_input_delay {*}$ring_clock -max 22.5 $ring_in
set_input_delay {*}$ring_clock -min 0.0 $ring_in
set_output_delay {*}$ring_clock -max 22.5 [get_ports ring_sdo]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_sdo]

# test, south edge, a quarter of the port clock's period
set core_quarter [expr {[get_property [get_clocks clk] period] / 4.0}]
set ring_quarter [expr {[get_property [get_clocks ring_clk] period] / 4.0}]
set core_test_in [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max $core_quarter $core_test_in
set_input_delay {*}$core_clock -min 0.0 $core_test_in
set_output_delay {*}$core_clock -max $core_quarter $core_test_out
set_output_delay {*}$core_clock -min 0.0 $core_test_out
set_input_delay {*}$ring_clock -max $ring_quarter [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max $ring_quarter [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[8]}]

# crossings between clk and ring_clk
# The settings handshake passes request and acknowledge through two-flop synchronizers and holds the
# snapshot steady from the request until the acknowledge is seen, so these paths need only a bound on
# their wire and cell delay, one functional core clock period (core_period, set by the mode's
# constraints from the speed grade) in each direction, and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# hold is meaningless between asynchronous clocks, the bound above stays
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
