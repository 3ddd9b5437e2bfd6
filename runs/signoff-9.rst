Release run of 1.0.1: sign-off, layout and own checks
=====================================================

Run route-23 is ``make signoff NUM_CORES=6 SIGNOFF_ARGS=--record`` from a clean checkout of commit
2564ad4 with an empty build folder, which took 3 h 22 min with the views' 28 timing sessions a
view run six at a time. Its sign-off is signoff-9. The lines below are copied from the run's
console output and from sign-off's ``report.json``. The self-test lines, each a check failing on
a bad input as it must, are left out.

Sign-off, in the order in which the checks finished::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  bench        16 of 16 items passed, 86 s
    PASS  crossings    7 of 7 items passed, 153 s
    PASS  coverage     3 of 3 items passed, 178 s
    PASS  antenna      1 of 1 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 207 s
    PASS  placement    3 of 3 items passed, 216 s
    PASS  grid         7 of 7 items passed, 243 s
    PASS  parasitics   3 of 3 items passed, 288 s
    PASS  electrical   19 of 19 items passed, 307 s
    PASS  slack        39 of 39 items passed, 310 s
    PASS  corners      12 of 12 items passed, 312 s
    PASS  constrained  19 of 19 items passed, 436 s
    PASS  clocks       16 of 16 items passed, 437 s
    PASS  exceptions   3 of 3 items passed, 437 s
    PASS  macros       7 of 7 items passed, 438 s
    PASS  sdc          21 of 21 items passed, 442 s
    PASS  power        4 of 4 items passed, 549 s
    PASS  routing      6 of 6 items passed, 640 s
    PASS  drc          3 of 3 items passed, 1164 s
    PASS  lvs          10 of 10 items passed, 1224 s
    PASS  rtl          6 of 6 items passed, 1330 s
    PASS  gatesim      24 of 24 items passed, 1346 s
    PASS  ir           2 of 2 items passed, 1429 s
    PASS  mutants      2 of 2 items passed, 1538 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sws: 30 passed; not applicable: frozen, levels, faults, record

The record check wrote the same 22 figures as signoff-8, so ``runs/signoff.csv`` is unchanged.

Layout against release 1.0
--------------------------

The figures of sign-off's ``report.json`` in signoff-8 (route-22) and signoff-9 (route-23) are
equal to the last digit. The final DEF, database and netlist of the flow variant ``eco`` are the
same byte for byte, and KLayout's layout comparison finds the two GDS files' geometry identical
(they differ only in their time stamps). The LEF and the four Liberty views that route-23 built are
byte for byte those committed in views-1, and sign-off's rebuilt check passed on them.

.. list-table::
   :header-rows: 1

   * - figure
     - route-22, signoff-8
     - route-23, signoff-9
   * - placed cells
     - 59,683
     - 59,683
   * - cell area (um2)
     - 890,128.3104
     - 890,128.3104
   * - wire length (um)
     - 2,903,443.675
     - 2,903,443.675
   * - vias
     - 367,011
     - 367,011
   * - setup, func, slow (ns)
     - 0.099741
     - 0.099741
   * - hold, func, slow (ns)
     - 0.268857
     - 0.268857
   * - setup, func, typ (ns)
     - 1.476022
     - 1.476022
   * - hold, func, typ (ns)
     - 0.158686
     - 0.158686
   * - setup, func, fast (ns)
     - 2.12675
     - 2.12675
   * - hold, func, fast (ns)
     - 0.080042
     - 0.080042
   * - setup, shift, slow (ns)
     - 5.314048
     - 5.314048
   * - hold, shift, slow (ns)
     - 0.268889
     - 0.268889
   * - setup, shift, typ (ns)
     - 6.002172
     - 6.002172
   * - hold, shift, typ (ns)
     - 0.15891
     - 0.15891
   * - setup, shift, fast (ns)
     - 6.390279
     - 6.390279
   * - hold, shift, fast (ns)
     - 0.080043
     - 0.080043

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
    PASS views: 0 failures

Views check, slow corner in ``func`` (the three other views give the same kinds of lines, and all
lines equal those of views-1)::

    PASS lef macro sws, class BLOCK (sws, BLOCK)
    PASS lef size 1914.240 x 1285.200 um, database die 1914.240 x 1285.200 um at (0.000, 0.000)
    PASS lef pin names: 164 in the LEF, 164 in the database
    PASS lef signal pins on the database's layer, edge and rectangle: 6 north Metal2, 22 south Metal2, 67 east Metal3, 67 west Metal3
    PASS lef supply VDD: USE POWER, 76 rectangles on TopMetal1, 76 of 76 database pin shapes covered, 0 outside the die
    PASS lef supply VSS: USE GROUND, 75 rectangles on TopMetal1, 75 of 75 database pin shapes covered, 0 outside the die
    PASS lef antenna statements: 162 signal pins with ANTENNAMODEL OXIDE1 ahead of the gate area and every antenna statement ahead of PORT
    PASS lef antenna gate area of 162 signal pins on the database's layers, within 0.5 % or 0.01 um2 of the database's, largest 1.4508 um2 on Metal2 (clk)
    PASS lef antenna diffusion area of 162 signal pins on the database's layers, within 0.5 % or 0.01 um2 of the database's, largest 2.0154 um2 on Metal2 (ring_rst_n)
    PASS lef antenna partial metal area of 162 signal pins on the database's layers, within 0.5 % or 0.01 um2 of the database's, largest 181.6256 um2 on Metal4 (scan_out[1])
    PASS lef antenna partial cut area of 162 signal pins on the database's layers, within 0.5 % or 0.01 um2 of the database's, largest 0.3528 um2 on TopVia1 (scan_in[1])
    PASS lef obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, database shapes on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    PASS lef TopMetal2 free: no obstruction, no pin
    PASS lef obstruction clearance: 313 pin shapes, each at least the layer's spacing from every obstruction (Metal2 0.21 um, Metal3 0.21 um, TopMetal1 1.64 um)
    PASS lef obstruction coverage: the die less the pins bloated by their spacing, within 0.01 um2, in rectangles Metal1 1, Metal2 31, Metal3 137, Metal4 1, Metal5 1, TopMetal1 54, pin shapes cut out Metal2 28, Metal3 134, TopMetal1 151
    PASS liberty func slow_1p08V_125C: library sws_func_slow_1p08V_125C, cell sws, 1.08 V, 125.0 C, time in 1ns, capacitance in 1 pf, power in 1nW
    PASS liberty func slow_1p08V_125C: supplies VDD primary power at 1.08 V and VSS primary ground at 0.0 V, each of 162 signal pins related to both
    PASS liberty func slow_1p08V_125C: 162 signal pins, 162 in the database
    PASS liberty func slow_1p08V_125C: capacitance of 85 inputs within 0.5 fF of the block's pin and wire capacitance, worst 0.00 fF
    PASS liberty func slow_1p08V_125C: leakage 69.329 uW in the view, 69.329 uW in the block's final layout (within 0.5%), 1 leakage_power group related to VDD
    PASS liberty func slow_1p08V_125C: clock-to-output of 75 outputs as a late and an early arc of mode definition ocv (defined: ocv: ['early', 'late'])
    PASS liberty func slow_1p08V_125C: arc kinds setup_rising, hold_rising, rising_edge and clock tree paths only
    PASS liberty func slow_1p08V_125C: no path from an input port straight to an output port
    PASS liberty func slow_1p08V_125C: max_transition on each input and max_capacitance on each output within the tables; at them the block has 0 transition and 0 capacitance violations, and every output stays within 1.0 ns
    PASS liberty func slow_1p08V_125C: setup at 0.15/0.08/0.025 and limits, 320 figures (rise and fall apart) within 10 ps of the block's derated timing, worst +2.6 ps (setup scan_in[8] fall at 0.15/0.08/0.025)
    PASS liberty func slow_1p08V_125C: hold at 0.15/0.08/0.025 and limits, 316 figures (rise and fall apart) within 10 ps of the block's derated timing, worst -3.0 ps (hold scan_in[8] fall at 0.15/0.08/0.025)
    PASS liberty func slow_1p08V_125C: clock-to-output at 0.15/0.08/0.025 and limits, 600 figures (rise and fall apart) within 10 ps of the block's derated timing, worst -5.2 ps (output_max m_axis_tdata[58] fall at 0.15/0.08/0.025)
    PASS liberty func slow_1p08V_125C: output transition at 0.15/0.08/0.025 and limits, 600 figures (rise and fall apart) within 10 ps and 3% of the block's derated timing, worst +3.7 ps (transition_max m_axis_tdata[58] rise at 0.15/0.08/0.025)
    PASS liberty func slow_1p08V_125C: clock tree at 0.15/0.08/0.025 and limits, 16 figures (rise and fall apart) within 10 ps of the block's derated timing, worst -3.5 ps (tree_max ring_clk fall at 0.15/0.08/0.025)
    PASS views: 0 failures

Release run release-2, ``signoff run signoff/sws.toml --release`` on route-23's build, started
after signoff-9 while the own checks ran, in the order in which the checks finished. Its record
check compares the figures with ``runs/signoff.csv``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  crossings    7 of 7 items passed, 109 s
    PASS  equiv        6 of 6 items passed, 185 s
    PASS  antenna      1 of 1 items passed, 236 s
    PASS  grid         7 of 7 items passed, 289 s
    PASS  bench        16 of 16 items passed, 290 s
    PASS  parasitics   3 of 3 items passed, 296 s
    PASS  placement    3 of 3 items passed, 296 s
    PASS  electrical   19 of 19 items passed, 296 s
    PASS  slack        39 of 39 items passed, 299 s
    PASS  corners      12 of 12 items passed, 303 s
    PASS  macros       7 of 7 items passed, 405 s
    PASS  coverage     3 of 3 items passed, 422 s
    PASS  clocks       16 of 16 items passed, 542 s
    PASS  constrained  19 of 19 items passed, 542 s
    PASS  exceptions   3 of 3 items passed, 543 s
    PASS  sdc          21 of 21 items passed, 548 s
    PASS  power        4 of 4 items passed, 634 s
    PASS  routing      6 of 6 items passed, 839 s
    PASS  drc          3 of 3 items passed, 1207 s
    PASS  ir           2 of 2 items passed, 1309 s
    PASS  gatesim      24 of 24 items passed, 1434 s
    PASS  rtl          6 of 6 items passed, 1449 s
    PASS  mutants      2 of 2 items passed, 1672 s
    PASS  lvs          10 of 10 items passed, 1720 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS sws: 31 passed; not applicable: frozen, levels, faults
