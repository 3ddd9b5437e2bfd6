route-28: the butterfly's differences ahead of its input register
=================================================================

Run: ``make eco NUM_CORES=8`` on a checkout whose flow inputs equal c0bc559's, with an empty
build folder. Against route-27 it carries the butterfly change (specification, section RTL
changes after the first full run), the scan stitch's unescaped name comparison, and the tree
script's split of a gated domain over 512 sinks. Synthesis ran on the RTL of 3fa906f, whose
``sws_butterfly.sv`` differs from c0bc559's in one comment only. The first start stopped in
scan stitching (FLW-0951, below); the second ran from placement.

Scan stitching
--------------

With 70 more flops the ring_clk chain began on ``u_ring.snapshot[1]``. The database keeps that
name with its bracket escapes and the timer without them, so ``flow/scan_stitch.tcl`` found no
chain that started on a ring_clk flop and stopped, though the chains were right. Both names are
now compared without escapes, and the check passes with nine chains as before.

Stages
------

Setup at the slow corner at 6.66 ns, as each stage reads it:

.. list-table::
   :header-rows: 1

   * - stage
     - route-27
     - route-28
     - worst endpoint of route-28
   * - detailed placement, after repair
     - -0.005
     - +0.005
     - ``u_corr_feed.square_right[18]``
   * - the tree, after repair
     - -0.088
     - +0.197
     - ``u_butterfly0.half_im[13]``
   * - global route, after repair
     - -0.463 (TNS -17.59)
     - +0.003 (TNS 0.00)
     - ``u_corr_feed.g_lane[0].u_lane.partial_high_right[16]``
   * - final report, the flow's extraction
     - +0.002
     - +0.062
     - ``u_sequencer.early_load[3]`` to W1's ``access_write_data[62]``

Hold at the fast corner reads 0.066 ns on the final report. The tree has 68 roots for 66
entries, each butterfly lane's 525 sinks split into two parts, and no clock net over eight loads;
after the tree it read 2.336 to 2.632 ns and 0.296 ns of skew at slow (route-27: 2.205 to
2.693 ns, 0.488 ns). Global routing had no overflow, and the detailed router ended with 0
markers before and after antenna repair. Placement took 4 minutes of repair against route-27's
11, the tree 9 minutes against 19, global route 16 against 26 and detailed routing 55 against
78.

Final layout by class
---------------------

``scripts/grade_classes.tcl`` on the base layout with the flow's extraction, 6.66 ns, setup at
slow:

.. code-block:: text

    SRAM read | 384 | 0 | 0.514 | u_bank_i1.u_sram.memory/A_DOUT[19] -> u_bank_i1.read_data[19]
    loop 1: bank access registers to SRAM | 300 | 0 | 3.551
    loop 3: read register, bank select, lane input | 200 | 0 | 0.472 | u_bank_w1.read_data[0] -> u_butterfly0.cross_im[12]
    schedule to lane input register (inverse flag) | 200 | 0 | 0.547
    loop 4: lane input to multiplier stage 1 | 491 | 0 | 0.442
    loop 5: multiplier stage 1 to stage 2 | 229 | 0 | 0.466
    loop 6: stage 2, add, round, saturate | 158 | 0 | 0.440
    loop 7: mask and write select to bank access registers | 256 | 0 | 0.189
    schedule to bank access registers | 314 | 0 | 0.063 | u_sequencer.early_load[3] -> u_bank_w1.access_write_data[62]
    hold enable to clock-gate enables | 52 | 0 | 2.558
    hold enable to SRAM A_MEN and A_REN | 12 | 0 | 3.043
    twiddle | 64 | 0 | 2.130
    reference sample | 50 | 0 | 4.774
    output stream to ports | 64 | 0 | 2.035
    every path | 10769 | 0 | 0.063

Loop 4 gained 0.44 ns and loop 3 gave 2.98 ns of its 3.45 ns to the subtraction, the inverse's
select and the long wire from the read registers into the band. Every stage of the loop now has
0.19 ns or more. The worst path is the write select's control: ``u_sequencer.early_load[3]``
drives the data select of every W bank through repair's fanout trees of ``buf_1`` chains.

Sign-off's extraction and the pins
----------------------------------

``signoff run signoff/sws_150.toml --only parasitics,slack,corners,electrical,clocks`` on the
ECO's layout (round 1's, which converged in round 2 with two clock buffers) reads setup
0.0596 ns at slow and hold 0.0658 ns at fast in ``func`` at 6.66 ns, within 1 ps of the flow's
final report (0.059 and 0.066 ns), and passes its electrical and clock checks.

The views built from that layout moved 144 pins: the butterfly change alters the placement
that the pin placer follows, so pins took other places within their edge ranges, against the
release's target of release 1.1's pin positions. Route-28 is therefore not a release layout,
and its views were not committed. The flow now places every pin at release 1.1's position from
``flow/pins.tcl`` (make pins-commit), and route-29 repeats route-28 with it.
