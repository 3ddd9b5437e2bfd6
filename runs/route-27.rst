route-27: the layout implemented at 6.66 ns, read registers beside their SRAM pins
================================================================================

Run: ``make eco NUM_CORES=8`` on a checkout of 63574a7 with an empty build folder. The flow
implements at 6.66 ns (``SWS_PERIOD`` in ``flow/config.mk``), and each SRAM's read register is
placed beside its ``A_DOUT`` pin after global placement (``flow/read_registers.tcl``), as
first-150 called for. The RTL is release 1.1's. Other runs shared the machine for part of the
time: a CI run of 63574a7, the bench of the butterfly change and route-28.

Stages
------

Synthesis for 6.66 ns gave the same netlist as route-26's for 6.99 ns, byte for byte: the area
script's mapping does not change with the delay target here. The hook placed all 384 read
registers (``FLW-0030``). Setup at the slow corner, as each stage reads it:

.. list-table::
   :header-rows: 1

   * - stage
     - route-26 at 6.99 ns
     - route-27 at 6.66 ns
     - worst endpoint of route-27
   * - detailed placement, after repair
     - -0.114
     - -0.005
     - ``u_butterfly0.first_low_sum_re[10]``
   * - the tree, after repair
     - +0.171
     - -0.088
     - the same
   * - global route, after repair (TNS)
     - -0.200 (-1.85)
     - -0.463 (-17.59)
     - the same, 167 endpoints below zero
   * - final report, the flow's extraction
     - +0.193
     - +0.002
     - the same

Global routing had no overflow. The detailed router ended with 0 markers (12,182 after its first
pass), and after one round of antenna repair (9 nets) with 0 again. The 10 markers over W1 that
release 1.1's base layout kept do not occur here. The clock tree read 2.205 to 2.693 ns and
0.488 ns of skew at slow after the tree, with placement's wire estimates, against 2.189 to
2.683 ns and 0.495 ns on route-26 at the same point.

Sign-off's extraction reads setup 0.465 ns better than global route after repair on this layout,
against 0.39 ns on route-26 and 0.26 to 0.39 ns before. Global route judged it at -0.463 ns, so
the rule of routing only within that offset would have stopped it; it was routed because the
worst path was one logic-bound stage, which the extraction could be expected to ease least.

Final layout by class
---------------------

``make grade-classes`` on the base layout with the flow's extraction at each corner, 6.66 ns:

.. code-block:: text

    SRAM read | 384 | 0 | 0.486 | u_bank_i0.u_sram.memory/A_DOUT[25] -> u_bank_i0.read_data[25]
    loop 1: bank access registers to SRAM | 300 | 0 | 4.093
    loop 3: read register, bank select, lane input | 136 | 0 | 3.455
    loop 4: lane input to multiplier stage 1 | 451 | 0 | 0.002 | u_butterfly0.a_im[4] -> u_butterfly0.first_low_sum_re[10]
    loop 5: multiplier stage 1 to stage 2 | 234 | 0 | 0.874
    loop 6: stage 2, add, round, saturate | 159 | 0 | 0.495
    loop 7: mask and write select to bank access registers | 257 | 0 | 0.049
    schedule to bank access registers | 314 | 0 | 0.246
    hold enable to clock-gate enables | 52 | 0 | 0.598
    hold enable to SRAM A_MEN and A_REN | 12 | 0 | 2.930
    twiddle | 64 | 0 | 2.843
    reference sample | 49 | 0 | 4.857
    output stream to ports | 64 | 0 | 1.811
    every path | 10630 | 0 | 0.002
    (hold at fast: every path 0.086, W2 A_DIN[1])

The reads gained 0.62 ns (-0.137 to +0.486 ns) and loop 3 lost 0.18 ns of its 3.6 ns. The
binding stage is now loop 4, the lane input register to the multiplier's first stage: a
17-bit subtraction ahead of the partial products and the six levels of the Wallace tree, 27
cells, of which the last, an ``xnor2_1``, drives 45 fF at 0.6 ns of slew. It meets 6.66 ns by
2 ps, so the butterfly change of route-28 moves the subtraction into loop 3.

ECO
---

The ECO's rounds found no router marker and no setup or hold miss on sign-off's extraction
(setup 0.002 ns, hold 0.086 ns), but eight clock pins over the ECO's own 170 ps target at slow.
Rounds 1 and 2 each added one ``sg13g2_buf_4`` on a clock pin and rerouted two nets; round 2
still read seven pins at 0.171 ns, on one leaf of I1's ``access_write_data`` registers, and
round 3 read none and converged, so the final layout is round 2's (``eco2``). The ECO's
clock-pin repair treats one pin at a time on a net that it has already changed, so a leaf whose
pins all sit a picosecond over the target takes a round for each buffer. Sign-off holds clock
pins to 150 ps at the typical corner.

Sign-off at 150 MHz: signoff-12
-------------------------------

``make views`` and ``make views-commit`` in the same checkout, then ``signoff run
signoff/sws_150.toml -j 7`` on the ECO's layout. 30 checks passed and one failed: ``record``,
because ``runs/signoff.csv`` has no row for ``sws_150`` yet (a run with ``--record`` writes it),
so the verdict is ``SIGNOFF FAIL``. The figures of the passing checks:

.. code-block:: text

    setup_slack_func_slow_1p08V_125C_ns=0.002062 hold_slack_func_fast_1p32V_m40C_ns=0.085743
    setup_slack_shift_slow_1p08V_125C_ns=4.995793 period_ns=6.66
    power_mw=46.407 clock_power_mw=8.743 ir_drop_pct=0.1227 placed_cells=53557
    cell_area_um2=786366.4 drc_violations=0 router_violations=0 bench_row_cycles=28169
    bench_sustained_words=60 lines_percent=98.6 branches_percent=97.5 mutants_percent=90

LVS, DRC (main deck), antenna, routing, equivalence, the RTL match and the gate-level runs
passed. The views' pin table equals release 1.1's. ``make check-clock-tree`` reads 1.967 to
2.492 ns with 0.525 ns of skew at slow and 0.874 to 1.089 ns with 0.215 ns at fast: within the
limits of 2.7 and 0.6 ns, but over the skew target of 0.45 ns at slow. ``make
check-critical-paths`` passes at both periods in both modes; at 6.66 ns the hold enable has
0.598 ns of setup at slow over its 64 endpoints, the SRAM enables included, and 0.173 ns of hold
at fast (W1 ``A_MEN``), the twiddle 2.843 and 0.250 ns, the reference sample 4.857 and 0.165 ns.
The 143 MHz grade was not signed off on this layout; ``signoff run signoff/sws.toml --only
parasitics,slack`` reads 0.332 ns of setup at 6.99 ns (0.193 ns on release 1.1). These views were not committed, because
route-28's butterfly change follows this layout.
