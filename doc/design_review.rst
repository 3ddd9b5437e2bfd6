=================
sws design review
=================

The design in the specification was reviewed against the requirements before
the RTL was written, by working concrete cases through it and recomputing its
budgets. Every finding below is fixed in the specification and the reference
model, or stands with its reason. No requirement was eased.

The status column gives what exists and passes today. A test or run that is
not yet run covers nothing until it does. Bench runs are the 12 runs of the
testbench, made by ``make bench`` with the named test, and every one of them
passes at ``CORR_LANES = 2``. Flow runs are recorded in runs/.

Review of the specification
===========================

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 27 22 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - status
   * - R1
     - All 22 stages halve, so a filtered copy is the input / 2048. A
       full-scale plane wave returns with a peak of about 16, and the 12-bit
       correlator input holds only -1, 0 or 1, at any input amplitude.
     - serious
     - None in the design, because the requirements fix the formats. The
       specification states the weakness, and halving in the forward transform
       only is an open question with the customer.
     - ``python3 model/check_model.py`` and the case generator print the
       histogram of correlator inputs for every case (right_k8, both_waves)
     - histogram printed, a record only. The weakness stands and the question
       is open.
   * - R2
     - At each change of dimension the last reads of one pass and the writes of
       the previous 7 cycles share a bank with the first reads of the next pass
       (a read and a write on one bank in one cycle for 7 cycles).
     - serious
     - The sequencer drains 7 cycles at every change of pass. The transform
       takes 11,292 cycles, inside its 11,300.
     - R2 assertion in ``sws_sram``, active in every bench run over whole rows
       (test=row, test=random, test=workload)
     - assertion in ``sws_sram``, every bench run passes
   * - R3
     - At 5 or 6 lanes a pair takes 192 cycles of correlation, and sequential
       peak picking and compounding about 250. Results are lost, or the row
       runs past its limit of 19,100 cycles at 6 lanes.
     - serious
     - Peak picking and compounding finish a pair within one pair's
       correlation time at the chosen lane count, with an assertion against a
       pair arriving while busy.
     - R3 assertions in ``sws_peak`` and ``sws_compound``, test=workload
       printing row_cycles at the chosen ``CORR_LANES``
     - assertions in ``sws_peak`` and ``sws_compound`` hold in every bench
       run. test=workload passes with 28,169 cycles against 28,700 at two
       lanes.
   * - R4
     - C0^2 = E_p E_q gives 4096, which wraps to 0 in Q0.12. A silent frame or
       an empty band gives 0/0, which a restoring divider returns as 4095.
     - moderate
     - Saturation at 4095, a zero divisor gives 0, both weights zero give t = 0
       with valid = 0, band_lo > band_hi is an empty band.
     - cases conf_saturate, silent, band_inverted, test=confidence,
       test=band
     - passes
   * - R5
     - The bank address {p[4:1], j[4:1]} lacks p[0], the sign of k.
       Positions 2 (k = +8) and 3 (k = -8) share an address, so a mask taken
       from it swaps their copies.
     - moderate
     - The bin is formed from the sequencer's full indices and the word half.
     - case right_k8 (real part zero within rounding), model check of the mask
     - passes (test=band)
   * - R6
     - With toggle request and acknowledge, a core reset alone after one update
       loads the settings again, and after two updates keeps the defaults while
       the ring reads back the written band.
     - serious
     - Four-phase level handshake started by the core once a row, both sides
       idle low, so either reset alone ends a transfer.
     - test=settings, test=core_reset, test=ring_reset, test=both_resets,
       test=handshake_reset
     - passes
   * - R7
     - W64^16 = (0, -32768). Negating it for the inverse gives -32768 again, so
       every inverse butterfly that needs +j uses -j.
     - serious
     - Conjugation by changing the signs of the cross terms, +1.0 stored as
       32767.
     - model check of the inverse against a floating-point inverse, case
       bin_f16
     - passes (model check, test=band)
   * - R8
     - A 0.3 ns lead on the A_CLK pins plus 0.45 ns of register skew is
       0.75 ns, over the 0.6 ns limit, and the lead clears no input hold
       (A_DIN hold 1.03 ns at slow).
     - serious
     - No lead. Skew is measured over every ``clk`` sink including A_CLK. One
       or two delay cells on each SRAM input, 450 to 900 cells, counted in the
       repair allowance.
     - sign-off setup and hold at the slow and fast corners, SRAM pins
       included, and insertion and skew over every ``clk`` sink
     - no planned lead. Skew over every ``clk`` sink 0.395 ns at slow and
       0.213 ns at fast with the A_CLK pins in range (route-22). SRAM input
       hold is met at both corners in both modes, worst 0.080 ns at fast (W2
       ``A_DIN[0]``, signoff-8, ``runs/signoff-8.rst``).
   * - R9
     - A complex 16x16 multiply has 1,024 partial-product bits against 288 in a
       2,600-cell correlator lane, so a butterfly lane is nearer 6,000 cells
       than 3,500, which moves the lane count and the outline.
     - moderate
     - Lane estimate 6,000. The butterfly lane is synthesized alone first, and
       ``CORR_LANES`` and the planned size follow the first full synthesis.
     - trial synthesis record runs/butterfly_trial.rst, then the full
       synthesis cell count in runs/
     - done. A lane is 8,018 to 10,605 cells (runs/butterfly_trial.rst). The
       full synthesis gives 101,919 cells at four lanes and 89,632 at two
       (runs/place-timing.rst). ``CORR_LANES`` is 2, and the specification
       states the revised planned size of 59,683 placed cells (route-20,
       reproduced by the release run route-22).
   * - R10
     - The input-bank channel was both a placement row and a keep-out.
       Registers in the band would sit up to 1,150 um from A_DOUT, whose load
       limit of 0.064 pF allows about 350 um of wire.
     - serious
     - The channel is a placement region for the input-bank registers, their
       hold cells and the ring. Only halos and the W0/W1 gap stay free.
     - scripts/check_floorplan.py in CI, sign-off's electrical check on the I0
       and I1 A_DOUT pins
     - floorplan check passes in ``make ci``. Sign-off's electrical check
       passes, and the load on the I0 and I1 A_DOUT pins is 54.07 fF at worst
       (I1 ``A_DOUT[49]``, signoff-8). On eco-1 one pin had been 0.89 fF over
       the limit.
   * - R11
     - Two strips and the W0/W1 gap need 1,749 um. A 3:2 core at 53% is
       narrower than that when the cell area is below about 522,000 um2, 25%
       under the planned 700,000 um2.
     - moderate
     - The outline stays 3:2 at 53%, and the floorplan changes at RTL freeze
       (for example input-bank data over W0 and W1 on Metal5 and TopMetal1).
     - scripts/check_floorplan.py at the measured area, global-route overflow
       at the gap
     - outline fixed at RTL freeze from the measured 709,107 um2: core
       1,894.08 x 1,262.52 um, W0/W1 gap 324.8 um, so the fallback is not
       needed. Global routing has no overflow at the gap (route-10).

Second reading of the specification
===================================

A second reading of the specification worked six more cases through the
design. Each fix below is in the specification, the reference model and the
RTL, and each case has a passing test.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 20 10

   * - id
     - case
     - fix
     - test
     - status
   * - S1
     - A wave seen in both copies gives a negative lag in one direction and a
       positive lag in the other, so the compounded time of a well-measured
       wave comes out near zero.
     - The left-going time is negated, so a positive time is the travel time in
       the direction of propagation for both copies.
     - case both_waves
     - passes (test=confidence)
   * - S2
     - The confidence floor was carried through the ring but changed no
       result.
     - A direction whose confidence is below the floor gets weight zero,
       equality passes, and both weights zero give t = 0 with valid = 0.
     - cases floor_below, floor_equal, floor_above, test=confidence
     - passes
   * - S3
     - A beat accepted in the cycle in which the hold takes effect was not
       written, because the input writes were held with the row engine.
     - The input stream and its input-bank writes are outside the hold, and a
       beat accepted after the buffer fills is kept in a skid register.
     - test=backpressure (two rows with random backpressure on both
       streams), test=random
     - passes
   * - S4
     - A ring reset while the core loads the settings could hand the core a mix
       of old bits and reset values.
     - The core loads only from a snapshot register that has no reset and
       changes only when the ring answers a request.
     - test=ring_reset, test=handshake_reset
     - passes
   * - S5
     - A negative correlation maximum, squared, gave a high confidence to an
       anti-correlated pair.
     - C0 <= 0 gives a confidence of 0.
     - cases antiphase, antiphase_left
     - passes (test=confidence)
   * - S6
     - After a core reset alone the input lost its place in a frame that the
       source was still sending, and a row could be built from the tail of one
       frame and the head of the next.
     - After a core reset the next accepted beat is beat 0. A frame is kept
       only with TLAST on beat 511, so the cut frame ends early and is dropped.
     - test=core_reset, test=tlast
     - passes

Changes since the review
========================

The implementation departs from the reviewed design in the points below. They
are described in the specification, sections Floorplan and Power grid, and
have not been through a review of their own.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - effect to be reviewed
   * - strips at the core edges, W0/W1 gap 320 um, halos 20 um
     - routing at the strip ends and through the gap, clock distances to the
       strips
   * - input-bank region removed before legalization
     - hold cells added after placement are not kept near the I0 and I1
       A_DOUT pins (finding R10)
   * - no Metal5 stripes over the logic
     - static drop along the Metal1 rails between TopMetal1 stacks
   * - ``CORR_LANES = 2``
     - row margin of 531 cycles, pair time of 544 cycles

Butterfly operand register
==========================

The butterfly change for the 150 MHz grade (specification, section RTL changes
after the first full run) was reviewed with the requirements, the
specification and the change alone. The review ran the old and the new module
side by side in Icarus for three runs of 60,000 cycles with random words,
extreme values, random and slow inverse flags, hold about one cycle in eight
and bursts of scan enable, and compared top and bottom every cycle in four
states. It proved the old and new difference and half-sum logic equal with a
Yosys SAT proof of a copy of that logic, checked the half sum's range over
every possible sum, and counted the lane's flops with Yosys on the module
alone. It did not read the flow's netlist, its timing or the clock-tree script.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - id
     - case
     - severity
     - fix, or reason for none
     - status
   * - B1
     - Old and new lane outputs over 180,000 cycles, the inverse flag sampled
       with a and b at the same gated edge, the datapath registers without
       reset
     - note
     - none needed: 0 mismatches, and the difference logic is proved equal.
       After power-up or scan the register can hold half sums and differences
       that do not belong together, which four enabled edges flush, as the
       outputs are qualified by control
     - closed
   * - B2
     - Widths and signs: (a + b + 1) >>> 1 lies in [-32768, 32767] for every
       sum, and both branches of the cross select take the 17-bit signed
       context
     - note
     - none needed
     - closed
   * - B3
     - Latency: four lane registers at edges 3 to 6, a word read at edge 1 is
       written back at edge 8, 7 cycles, odd and within 8, one pair a cycle
     - note
     - none needed
     - closed
   * - B4
     - The lane has one clock gate and 525 flops after the change, 490 before.
       Three buffer levels of eight serve 512 sinks, so the root would drive
       nine mid buffers, over the library's fanout limit of eight
     - minor
     - the tree script gives a gated domain over 512 sinks a root for each
       part, each beside the gate, so every sink keeps three stages below it
       (``flow/clock_trunk.tcl``); the RTL keeps one gate a lane
     - fixed in the flow, to be seen on route-28's tree
   * - B5
     - 70 more scan flops, about 4,500 um2, take the starting utilization from
       53.0% to about 53.2%; the size figures and the RTL changes table were
       out of date
     - minor
     - the change is in the RTL changes table and the RTL freeze section;
       the Size figures follow the run that builds it
     - open until route-28's figures are in
   * - B6
     - The timing reason was not recorded, the stage before the register now
       carries the long wire from the read register into the band, and the
       inverse flag now drives 68 selects ahead of the register
     - minor
     - the reason is in the RTL changes table with route-27's figures, and the
       path-class record (``scripts/grade_classes.tcl``) reports the read
       register to lane input and the schedule to lane input paths on each run
     - open until route-28's figures are in
   * - B7
     - The specification said every held value had 17 bits, while the half
       sums have 16, and its pipeline row left out the cross differences and
       the inverse's sign
     - minor
     - the text and the row are corrected
     - closed
   * - B8
     - The RTL comment cited a document section
     - note
     - the comment gives the reason alone
     - closed
