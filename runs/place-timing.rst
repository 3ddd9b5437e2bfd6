Placed timing of the full RTL
=============================

The flow was run from a clean build tree with ``make ci`` (8 threads, 11 minutes), on the RTL with
``CORR_LANES = 2``. Timing is at the slow corner with ideal clocks, placement parasitics, scan flops
and clock gates in place, 5% derates and 210 ps of setup uncertainty.

Placement alone left the paths as synthesis built them, with long nets driven through fanout trees
of ``sg13g2_buf_1`` (1.1 ns a stage at 1.1 ns of slew). ``flow/post_place.tcl`` now repairs setup
after detailed placement, which took 84 s and added 278 buffers. Hold waits for the clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - place-5, no repair
     - place-7 before repair
     - place-7 after repair
   * - worst setup slack
     - -2.745 ns
     - -2.995 ns
     - -0.054 ns
   * - total negative slack
     - -686.4 ns
     - -607.8 ns
     - -0.309 ns
   * - worst hold slack, fast corner
     - -0.291 ns
     -
     - -0.289 ns
   * - placed cells
     - 52,256
     -
     - 52,578
   * - cell area
     - 734,736 um2
     -
     - 739,571 um2

Synthesis gives 89,632 cells, of which 45,599 are ABC buffers that the floorplan step removes,
so 44,033 cells. The floorplan step then adds one tie cell for each of the 4,348 flop pins that
are tied (flops without a reset use ``sg13g2_dfrbpq_1`` with ``RESET_B`` tied high).

The remaining failing endpoints all lie within 55 ps and fall in three groups:

.. list-table::
   :header-rows: 1

   * - slack
     - startpoint
     - endpoint
     - cause
   * - -0.054
     - ``u_butterfly0.b_im[2]``
     - ``u_butterfly0.first_low_carry_re[19]``
     - 27 stages in the first multiplier stage of the butterfly, no stage over 0.93 ns
   * - -0.051
     - ``u_butterfly0.a_im[3]``
     - ``u_butterfly0.first_low_sum_re[9]``
     - 29 stages, same multiplier stage
   * - -0.054
     - ``u_butterfly1.bottom[17]``
     - ``u_bank_w1.access_write_data[45]``
     - 27 stages through the mask and the write multiplexer, whose last gate (``o21ai_1``) drives the wire to the register at the SRAM pins
   * - -0.013
     - ``u_sequencer.early_load[3]``
     - ``u_bank_w3.access_write_data[24]``
     - 10 stages, of which one ``a21oi_1`` takes 1.70 ns driving 0.132 pF to the W3 pin edge
   * - -0.020
     - ``u_corr_feed.square_clear``
     - ``u_corr_feed.reference_low_left[14]``
     - 27 stages
   * - -0.009
     - ``u_corr_feed.square_input_left[2]``
     - ``u_corr_feed.square_left[15]``
     - 28 stages, a 12-bit square in one cycle

Before repair the worst path was that square (-2.745 ns): the squared operand fans out through
two ``buf_1`` stages and the sum runs through 24 cells.

The hold enable (``u_sequencer.hold``) has 0.249 ns of setup slack to its farthest clock gate
(``u_corr_feed.u_peak.u_gate_capture``), and the twiddle path 2.415 ns (``u_sequencer.twiddle_index0``
to ``u_butterfly0.w_re``), both with ideal clocks.

Not checked here: clock tree, routing and extracted parasitics. The placed figures are estimates
from placement parasitics only.
