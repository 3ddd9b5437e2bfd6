Release run: sign-off and own checks
====================================

Run route-22 is ``make signoff NUM_CORES=6 SIGNOFF_ARGS=--record`` from a clean checkout of commit
12a6022 with an empty build folder. Its sign-off is signoff-8. The lines below are copied from
the run's console output, from sign-off's ``report.json`` and from ``flow/sram_pin_report.tcl``,
run on signoff-8's extraction after the run. The self-test lines, each a check failing on a bad
input as it must, are left out.

Sign-off, in the order in which the checks finished::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  placement    3 of 3 items passed, 77 s
    PASS  bench        16 of 16 items passed, 120 s
    PASS  antenna      1 of 1 items passed, 129 s
    PASS  crossings    7 of 7 items passed, 150 s
    PASS  grid         7 of 7 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 182 s
    PASS  parasitics   3 of 3 items passed, 321 s
    PASS  electrical   19 of 19 items passed, 322 s
    PASS  slack        39 of 39 items passed, 325 s
    PASS  corners      12 of 12 items passed, 328 s
    PASS  equiv        6 of 6 items passed, 417 s
    PASS  macros       7 of 7 items passed, 448 s
    PASS  constrained  19 of 19 items passed, 559 s
    PASS  clocks       16 of 16 items passed, 559 s
    PASS  exceptions   3 of 3 items passed, 559 s
    PASS  sdc          21 of 21 items passed, 560 s
    PASS  routing      6 of 6 items passed, 622 s
    PASS  power        4 of 4 items passed, 730 s
    PASS  lvs          10 of 10 items passed, 1111 s
    PASS  drc          3 of 3 items passed, 1176 s
    PASS  rtl          6 of 6 items passed, 1290 s
    PASS  gatesim      24 of 24 items passed, 1296 s
    PASS  ir           2 of 2 items passed, 1368 s
    PASS  mutants      2 of 2 items passed, 1462 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sws: 30 passed; not applicable: frozen, levels, faults, record

Worst setup and hold slack of sign-off's slack check at the slow and fast corners::

    setup/func/slow_1p08V_125C 0.099741 ns (at least 0), u_sequencer.early_load[3]$_DFF_PN0_/Q to u_bank_w1.access_write_data[12]$_DFF_P_/D
    hold/func/slow_1p08V_125C 0.26886 ns (at least 0), u_bank_w2.access_write_data[0]$_DFF_P_/Q to u_bank_w2.u_sram.memory/A_DIN[0]
    setup/func/fast_1p32V_m40C 2.1267 ns (at least 0), m_axis_tready to u_out_stream.m_axis_tdata[36]$_DFFE_PP_/D
    hold/func/fast_1p32V_m40C 0.080042 ns (at least 0), u_bank_w2.access_write_data[0]$_DFF_P_/Q to u_bank_w2.u_sram.memory/A_DIN[0]
    setup/shift/slow_1p08V_125C 5.314 ns (at least 0), u_ring.snapshot[2]$_DFFE_PP_/Q to u_sequencer.loaded_band_lo[2]$_DFF_PN0_/D
    hold/shift/slow_1p08V_125C 0.26889 ns (at least 0), u_bank_w2.access_write_data[0]$_DFF_P_/Q to u_bank_w2.u_sram.memory/A_DIN[0]
    setup/shift/fast_1p32V_m40C 6.3903 ns (at least 0), u_ring.snapshot[2]$_DFFE_PP_/Q to u_sequencer.loaded_band_lo[2]$_DFF_PN0_/D
    hold/shift/fast_1p32V_m40C 0.080043 ns (at least 0), u_bank_w2.access_write_data[0]$_DFF_P_/Q to u_bank_w2.u_sram.memory/A_DIN[0]

Own checks::

    chain lengths from the database: 0: 590, 1: 592, 2: 592, 3: 592, 4: 592, 5: 592, 6: 592, 7: 592, 8: 73
    pass chain 0: 590 flops, marker out after 590 shifts, 0 of 203 bits wrong (0 unknown), 0 flops holding a wrong bit
    pass chain 1: 592 flops, marker out after 592 shifts, 0 of 201 bits wrong (0 unknown), 0 flops holding a wrong bit
    pass chain 2: 592 flops, marker out after 592 shifts, 0 of 201 bits wrong (0 unknown), 0 flops holding a wrong bit
    pass chain 3: 592 flops, marker out after 592 shifts, 0 of 201 bits wrong (0 unknown), 0 flops holding a wrong bit
    pass chain 4: 592 flops, marker out after 592 shifts, 0 of 201 bits wrong (0 unknown), 0 flops holding a wrong bit
    pass chain 5: 592 flops, marker out after 592 shifts, 0 of 201 bits wrong (0 unknown), 0 flops holding a wrong bit
    pass chain 6: 592 flops, marker out after 592 shifts, 0 of 201 bits wrong (0 unknown), 0 flops holding a wrong bit
    pass chain 7: 592 flops, marker out after 592 shifts, 0 of 201 bits wrong (0 unknown), 0 flops holding a wrong bit
    pass chain 8: 73 flops, marker out after 73 shifts, 0 of 720 bits wrong (0 unknown), 0 flops holding a wrong bit
    PASS scan shift through 9 chains
    PASS no control output unknown
    corner slow: 4740 sinks (4740 clk registers in STA), arrival mean 2.312 min 2.103 max 2.499 ns, skew 0.395 ns
    PASS clock tree at the slow corner
    corner fast: 4740 sinks (4740 clk registers in STA), arrival mean 1.047 min 0.956 max 1.168 ns, skew 0.213 ns
    PASS clock tree at the fast corner
    pass hold_enable: worst setup slack 0.621 ns over 52 endpoints, u_sequencer.hold$_DFF_PN0_/Q to u_corr_feed.u_peak.u_gate_capture.gate_cell/GATE
    pass twiddle: worst setup slack 3.023 ns over 64 endpoints, u_sequencer.twiddle_index0[3]$_DFF_P_/Q to u_butterfly0.w_re[5]$_DFF_P_/D
    pass reference_sample: worst setup slack 5.374 ns over 48 endpoints, u_corr_feed.reference_right[3]$_DFF_P_/Q to u_corr_feed.g_lane[1].u_lane.ref_right_input[3]$_DFF_P_/D
    PASS critical paths, setup at the slow corner
    pass hold_enable: worst hold slack 1.978 ns over 52 endpoints, u_sequencer.hold$_DFF_PN0_/Q to u_corr_feed.u_peak.u_gate_result_right.gate_cell/GATE
    pass twiddle: worst hold slack 1.010 ns over 64 endpoints, u_sequencer.twiddle_index1[4]$_DFF_P_/Q to u_butterfly1.w_re[0]$_DFF_P_/D
    pass reference_sample: worst hold slack 0.522 ns over 48 endpoints, u_corr_feed.reference_left[0]$_DFF_P_/Q to u_corr_feed.g_lane[0].u_lane.ref_left_input[0]$_DFF_P_/D
    PASS critical paths, hold at the slow corner
    pass hold_enable: worst setup slack 4.339 ns over 52 endpoints, u_sequencer.hold$_DFF_PN0_/Q to u_corr_feed.u_gate_control.gate_cell/GATE
    pass twiddle: worst setup slack 5.326 ns over 64 endpoints, u_sequencer.twiddle_index0[3]$_DFF_P_/Q to u_butterfly0.w_re[5]$_DFF_P_/D
    pass reference_sample: worst setup slack 6.255 ns over 48 endpoints, u_corr_feed.reference_right[3]$_DFF_P_/Q to u_corr_feed.g_lane[1].u_lane.ref_right_input[3]$_DFF_P_/D
    PASS critical paths, setup at the fast corner
    pass hold_enable: worst hold slack 0.795 ns over 52 endpoints, u_sequencer.hold$_DFF_PN0_/Q to u_corr_feed.u_peak.u_gate_result_right.gate_cell/GATE
    pass twiddle: worst hold slack 0.382 ns over 64 endpoints, u_sequencer.twiddle_index1[4]$_DFF_P_/Q to u_butterfly1.w_re[0]$_DFF_P_/D
    pass reference_sample: worst hold slack 0.169 ns over 48 endpoints, u_corr_feed.reference_left[0]$_DFF_P_/Q to u_corr_feed.g_lane[0].u_lane.ref_left_input[0]$_DFF_P_/D
    PASS critical paths, hold at the fast corner
    pass hold_enable: worst setup slack 33.631 ns over 52 endpoints, u_sequencer.hold$_DFF_PN0_/Q to u_corr_feed.u_peak.u_gate_capture.gate_cell/GATE
    pass twiddle: worst setup slack 36.033 ns over 64 endpoints, u_sequencer.twiddle_index0[3]$_DFF_P_/Q to u_butterfly0.w_re[5]$_DFF_P_/D
    pass reference_sample: worst setup slack 38.384 ns over 48 endpoints, u_corr_feed.reference_right[3]$_DFF_P_/Q to u_corr_feed.g_lane[1].u_lane.ref_right_input[3]$_DFF_P_/D
    PASS critical paths, setup at the slow corner
    pass hold_enable: worst hold slack 1.978 ns over 52 endpoints, u_sequencer.hold$_DFF_PN0_/Q to u_corr_feed.u_peak.u_gate_result_right.gate_cell/GATE
    pass twiddle: worst hold slack 1.010 ns over 64 endpoints, u_sequencer.twiddle_index1[4]$_DFF_P_/Q to u_butterfly1.w_re[0]$_DFF_P_/D
    pass reference_sample: worst hold slack 0.522 ns over 48 endpoints, u_corr_feed.reference_left[0]$_DFF_P_/Q to u_corr_feed.g_lane[0].u_lane.ref_left_input[0]$_DFF_P_/D
    PASS critical paths, hold at the slow corner
    pass hold_enable: worst setup slack 37.349 ns over 52 endpoints, u_sequencer.hold$_DFF_PN0_/Q to u_corr_feed.u_gate_control.gate_cell/GATE
    pass twiddle: worst setup slack 38.336 ns over 64 endpoints, u_sequencer.twiddle_index0[3]$_DFF_P_/Q to u_butterfly0.w_re[5]$_DFF_P_/D
    pass reference_sample: worst setup slack 39.265 ns over 48 endpoints, u_corr_feed.reference_right[3]$_DFF_P_/Q to u_corr_feed.g_lane[1].u_lane.ref_right_input[3]$_DFF_P_/D
    PASS critical paths, setup at the fast corner
    pass hold_enable: worst hold slack 0.795 ns over 52 endpoints, u_sequencer.hold$_DFF_PN0_/Q to u_corr_feed.u_peak.u_gate_result_right.gate_cell/GATE
    pass twiddle: worst hold slack 0.382 ns over 64 endpoints, u_sequencer.twiddle_index1[4]$_DFF_P_/Q to u_butterfly1.w_re[0]$_DFF_P_/D
    pass reference_sample: worst hold slack 0.169 ns over 48 endpoints, u_corr_feed.reference_left[0]$_DFF_P_/Q to u_corr_feed.g_lane[0].u_lane.ref_left_input[0]$_DFF_P_/D
    PASS critical paths, hold at the fast corner
    PASS lef macro sws, class BLOCK (sws, BLOCK)
    PASS lef size 1914.240 x 1285.200 um, database die 1914.240 x 1285.200 um at (0.000, 0.000)
    PASS lef pin names: 164 in the LEF, 164 in the database
    PASS lef signal pins on the database's layer, edge and rectangle: 6 north Metal2, 22 south Metal2, 67 east Metal3, 67 west Metal3
    PASS lef supply VDD: USE POWER, 76 rectangles on TopMetal1, 76 of 76 database pin shapes covered, 0 outside the die
    PASS lef supply VSS: USE GROUND, 75 rectangles on TopMetal1, 75 of 75 database pin shapes covered, 0 outside the die
    PASS lef obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, database shapes on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, each over the whole die
    PASS lef TopMetal2 free: no obstruction, no pin
    PASS liberty func slow_1p08V_125C: library sws_func_slow_1p08V_125C, cell sws, 1.08 V, 125.0 C
    PASS liberty func slow_1p08V_125C: 164 pins, 164 in the database
    PASS liberty func slow_1p08V_125C: arc kinds setup_rising, hold_rising, rising_edge and clock tree paths only
    PASS liberty func slow_1p08V_125C: no path from an input port straight to an output port
    PASS liberty func slow_1p08V_125C: 160 setup arcs (rise and fall apart) within 10 ps of the block's, worst +0.0 ps (setup m_axis_tready fall)
    PASS liberty func slow_1p08V_125C: 158 hold arcs (rise and fall apart) within 10 ps of the block's, worst +0.0 ps (hold m_axis_tready fall)
    PASS liberty func slow_1p08V_125C: 150 clock-to-output arcs (rise and fall apart) within 10 ps of the block's, worst -2.6 ps (output scan_out[1] rise)
    PASS liberty func slow_1p08V_125C: 8 clock tree arcs (rise and fall apart) within 10 ps of the block's, worst +0.0 ps (tree_max clk fall)
    PASS liberty func fast_1p32V_m40C: library sws_func_fast_1p32V_m40C, cell sws, 1.32 V, -40.0 C
    PASS liberty func fast_1p32V_m40C: 164 pins, 164 in the database
    PASS liberty func fast_1p32V_m40C: arc kinds setup_rising, hold_rising, rising_edge and clock tree paths only
    PASS liberty func fast_1p32V_m40C: no path from an input port straight to an output port
    PASS liberty func fast_1p32V_m40C: 160 setup arcs (rise and fall apart) within 10 ps of the block's, worst +0.0 ps (setup m_axis_tready fall)
    PASS liberty func fast_1p32V_m40C: 158 hold arcs (rise and fall apart) within 10 ps of the block's, worst -0.0 ps (hold scan_in[6] fall)
    PASS liberty func fast_1p32V_m40C: 150 clock-to-output arcs (rise and fall apart) within 10 ps of the block's, worst -3.9 ps (output scan_out[1] fall)
    PASS liberty func fast_1p32V_m40C: 8 clock tree arcs (rise and fall apart) within 10 ps of the block's, worst +0.0 ps (tree_max clk fall)
    PASS liberty shift slow_1p08V_125C: library sws_shift_slow_1p08V_125C, cell sws, 1.08 V, 125.0 C
    PASS liberty shift slow_1p08V_125C: 164 pins, 164 in the database
    PASS liberty shift slow_1p08V_125C: arc kinds setup_rising, hold_rising, rising_edge and clock tree paths only
    PASS liberty shift slow_1p08V_125C: no path from an input port straight to an output port
    PASS liberty shift slow_1p08V_125C: 160 setup arcs (rise and fall apart) within 10 ps of the block's, worst +0.0 ps (setup m_axis_tready fall)
    PASS liberty shift slow_1p08V_125C: 158 hold arcs (rise and fall apart) within 10 ps of the block's, worst +0.0 ps (hold m_axis_tready fall)
    PASS liberty shift slow_1p08V_125C: 150 clock-to-output arcs (rise and fall apart) within 10 ps of the block's, worst -2.6 ps (output scan_out[1] rise)
    PASS liberty shift slow_1p08V_125C: 8 clock tree arcs (rise and fall apart) within 10 ps of the block's, worst +0.0 ps (tree_max clk fall)
    PASS liberty shift fast_1p32V_m40C: library sws_shift_fast_1p32V_m40C, cell sws, 1.32 V, -40.0 C
    PASS liberty shift fast_1p32V_m40C: 164 pins, 164 in the database
    PASS liberty shift fast_1p32V_m40C: arc kinds setup_rising, hold_rising, rising_edge and clock tree paths only
    PASS liberty shift fast_1p32V_m40C: no path from an input port straight to an output port
    PASS liberty shift fast_1p32V_m40C: 160 setup arcs (rise and fall apart) within 10 ps of the block's, worst +0.0 ps (setup m_axis_tready fall)
    PASS liberty shift fast_1p32V_m40C: 158 hold arcs (rise and fall apart) within 10 ps of the block's, worst -0.0 ps (hold scan_in[6] fall)
    PASS liberty shift fast_1p32V_m40C: 150 clock-to-output arcs (rise and fall apart) within 10 ps of the block's, worst -3.9 ps (output scan_out[1] fall)
    PASS liberty shift fast_1p32V_m40C: 8 clock tree arcs (rise and fall apart) within 10 ps of the block's, worst +0.0 ps (tree_max clk fall)
    PASS views: 0 failures

SRAM pins, ``SWS_MODE=func`` (``shift`` gives the same lines)::

    slow hold u_bank_i0.u_sram.memory: 76 pins, 0 below 0, worst 0.391 ns at u_bank_i0.u_sram.memory/A_DIN[60]
    slow hold u_bank_i1.u_sram.memory: 76 pins, 0 below 0, worst 0.564 ns at u_bank_i1.u_sram.memory/A_DIN[20]
    slow hold u_bank_w0.u_sram.memory: 76 pins, 0 below 0, worst 0.412 ns at u_bank_w0.u_sram.memory/A_DIN[58]
    slow hold u_bank_w1.u_sram.memory: 76 pins, 0 below 0, worst 0.580 ns at u_bank_w1.u_sram.memory/A_DIN[3]
    slow hold u_bank_w2.u_sram.memory: 76 pins, 0 below 0, worst 0.269 ns at u_bank_w2.u_sram.memory/A_DIN[0]
    slow hold u_bank_w3.u_sram.memory: 76 pins, 0 below 0, worst 0.293 ns at u_bank_w3.u_sram.memory/A_DIN[62]
    slow load u_bank_i0 A_DOUT: 0 of 64 pins over 64 fF, worst 51.81 fF at u_bank_i0.u_sram.memory/A_DOUT[35]
    slow load u_bank_i1 A_DOUT: 0 of 64 pins over 64 fF, worst 54.07 fF at u_bank_i1.u_sram.memory/A_DOUT[49]
    fast hold u_bank_i0.u_sram.memory: 76 pins, 0 below 0, worst 0.190 ns at u_bank_i0.u_sram.memory/A_DIN[60]
    fast hold u_bank_i1.u_sram.memory: 76 pins, 0 below 0, worst 0.228 ns at u_bank_i1.u_sram.memory/A_DIN[20]
    fast hold u_bank_w0.u_sram.memory: 76 pins, 0 below 0, worst 0.188 ns at u_bank_w0.u_sram.memory/A_DIN[21]
    fast hold u_bank_w1.u_sram.memory: 76 pins, 0 below 0, worst 0.242 ns at u_bank_w1.u_sram.memory/A_DIN[3]
    fast hold u_bank_w2.u_sram.memory: 76 pins, 0 below 0, worst 0.080 ns at u_bank_w2.u_sram.memory/A_DIN[0]
    fast hold u_bank_w3.u_sram.memory: 76 pins, 0 below 0, worst 0.093 ns at u_bank_w3.u_sram.memory/A_DIN[62]
    fast load u_bank_i0 A_DOUT: 0 of 64 pins over 64 fF, worst 41.66 fF at u_bank_i0.u_sram.memory/A_DOUT[35]
    fast load u_bank_i1 A_DOUT: 0 of 64 pins over 64 fF, worst 43.43 fF at u_bank_i1.u_sram.memory/A_DOUT[49]

Release run release-1, ``signoff run signoff/sws.toml --release`` on route-22's build after signoff-8, in the
order in which the checks finished. Its record check compares the figures with ``runs/signoff.csv`` as
signoff-8 renewed it::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  bench        16 of 16 items passed, 82 s
    PASS  placement    3 of 3 items passed, 102 s
    PASS  crossings    7 of 7 items passed, 119 s
    PASS  antenna      1 of 1 items passed, 147 s
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 181 s
    PASS  grid         7 of 7 items passed, 200 s
    PASS  macros       7 of 7 items passed, 251 s
    PASS  parasitics   3 of 3 items passed, 272 s
    PASS  electrical   19 of 19 items passed, 272 s
    PASS  slack        39 of 39 items passed, 275 s
    PASS  corners      12 of 12 items passed, 280 s
    PASS  constrained  19 of 19 items passed, 465 s
    PASS  exceptions   3 of 3 items passed, 466 s
    PASS  clocks       16 of 16 items passed, 466 s
    PASS  sdc          21 of 21 items passed, 466 s
    PASS  routing      6 of 6 items passed, 518 s
    PASS  power        4 of 4 items passed, 589 s
    PASS  lvs          10 of 10 items passed, 948 s
    PASS  drc          3 of 3 items passed, 1043 s
    PASS  rtl          6 of 6 items passed, 1124 s
    PASS  gatesim      24 of 24 items passed, 1199 s
    PASS  ir           2 of 2 items passed, 1322 s
    PASS  mutants      2 of 2 items passed, 1380 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS sws: 31 passed; not applicable: frozen, levels, faults

Its drc check notes that the kit's extra rules were not run, because this is a release of over
10,000 cells, and that density was not checked.
