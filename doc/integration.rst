=====================
sws integration notes
=====================

``sws`` is one flat hard macro in IHP SG13G2 with six
``RM_IHPSG13_1P_256x64_c2_bm_bist`` SRAMs. It is placed between the
particle-velocity estimator, which abuts its west edge, and the speed-map
writer, which lies across the die to its east. It runs on ``clk`` at 143 MHz
and on ``ring_clk`` at 20 MHz, asynchronous to each other. What is seen at the
ports is specified in the interface specification, and the design in the
specification.

The block is signed off. Release 1.1 keeps the function, the pins, the outline
and the macro placement of release 1.0.1, with a clock tree built from its
sinks, shared tie cells and decap cells in the rows. Its layout is that of run
eco-9, signed off in signoff-10, and its release run route-26, built by
``make signoff`` from a clean checkout, reproduced it byte for byte. Release
1.2, in progress, keeps the function, the pins, the outline and the macro
placement, is implemented at 6.66 ns (150 MHz) and is signed off at both
grades on the layout of run route-30: at 150 MHz in signoff-13 and at 143 MHz
in signoff-14. The views in ``views/`` are route-30's, and so are the layout's
and the views' figures below, except where a row or sentence names eco-9 or
signoff-10, which are release 1.1's. Release 1.1's views are those of its
commit, ad0a9f2. Each table names the run or command behind its figures. A figure that depends
on the layout stands in one table row only, so that it is refreshed from a new
layout by editing that row.

Outline and layers
==================

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - item
     - value
     - source
   * - die
     - 1,914.24 x 1,285.20 um, rectangle, origin at the lower left corner
     - LEF ``SIZE``, make views-commit on route-30
   * - core
     - 1,894.08 x 1,262.52 um, from (10.08, 11.34) to (1,904.16, 1,273.86) um
     - route-30 database
   * - layers used
     - Metal1 to TopMetal1. Signals are routed on Metal2 to TopMetal1, and the
       supply pins are on TopMetal1.
     - flow settings, routing check of signoff-14
   * - TopMetal2
     - no shape of the block, free for the chip grid and chip routing
     - signoff-14 (0 um of wire)
   * - LEF obstructions
     - the whole die on each of Metal1 to TopMetal1, less each pin shape grown by
       its layer's spacing
     - make views-commit on route-30

The outline is fixed at RTL freeze (specification, section Outline). The chip
can route over the block on TopMetal2 only.

Pins
====

Each interface has its own range on one edge (specification, section Pins).
Signal pins on the north and south edges are on Metal2, those on the west and
east edges on Metal3.

.. list-table::
   :header-rows: 1
   :widths: 44 12 12 12 20

   * - pins
     - count
     - edge
     - layer
     - place
   * - ``clk``, ``rst_n``
     - 2
     - south
     - Metal2
     - south-west corner
   * - ``scan_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 20
     - south
     - Metal2
     - between W2 and W3
   * - ``s_axis_*``
     - 67
     - west
     - Metal3
     - within the band
   * - ``m_axis_*``
     - 67
     - east
     - Metal3
     - within the band
   * - ``ring_*``
     - 6
     - north
     - Metal2
     - east of I1

The pin placer chooses the order within a range, so the bits of a bus are not
in order. The LEF of the hand-off is the reference for positions. The table
below is generated from it by ``scripts/pin_table.py`` (``make views-commit``).

.. include:: pins.rst

Power
=====

The block has one supply pair, VDD and VSS, at 1.08 V (slow), 1.2 V (typical)
and 1.32 V (fast). The SRAMs' VDD! and VDDARRAY! are joined to VDD and their
VSS! to VSS inside the block, so the chip supplies no separate array rail. The
supply pins are the block grid's vertical TopMetal1 straps, 4.0 um wide over the
full die height, 25 of each net at 75.6 um pitch with VSS and VDD alternating
every 37.8 um. VDD has one more pin shape in the channel between W2 and W3. The
positions are in the supply table of section Pins.

Chip grid
---------

The block assumes a chip grid of horizontal TopMetal2 straps that repeats its
own strap pattern turned by 90 degrees. Positions are in the block's frame.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - assumed
   * - layer and direction
     - TopMetal2, east to west
   * - width
     - 4.0 um
   * - pitch
     - 75.6 um for each net, VSS and VDD alternating every 37.8 um
   * - VSS straps
     - y = 23.68 + 75.6 n, n = 0 to 16
   * - VDD straps
     - y = 61.48 + 75.6 n, n = 0 to 16
   * - connection
     - TopVia2 at every crossing with a TopMetal1 strap of the same net

TopMetal2 is the kit's horizontal layer. The pitch is that of the block's
straps and of the flow platform's stock grid, so every block strap is fed every
75.6 um along its length. The die height is exactly 17 pitches, so the pattern
runs on across the north and south edges when the block's origin lies on the
chip's 75.6 um grid. A 4.0 um strap takes 2 x 2 TopVia2 cuts at each crossing
(0.9 um cuts at 1.96 um pitch inside 0.55 um of enclosure), where a 2.2 um strap
takes one. The straps cover 10.6% of TopMetal2 over the block.

Static IR drop
--------------

The limit of 3% per rail is the block's share of the chip's budget
(specification, section Power grid), and the chip grid's own drop adds to it.
Sign-off fed each net as an ideal supply at the crossings of the chip grid above
with the block's pins, and loaded the grid with the power of the workload below.
``scripts/feed_points.py`` computes the crossings from the routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 9 11 11 11 13 45

   * - net
     - feed points
     - worst drop
     - of 1.2 V
     - of the 3% share
     - place
   * - VDD
     - 427
     - 0.901 mV
     - 0.075%
     - 2.5%
     - clock root buffer ``clk_root_25`` at (390.0, 612.9) um
   * - VSS
     - 425
     - 0.588 mV
     - 0.049%
     - 1.6%
     - repair buffer ``wire6194`` at (663.2, 940.8) um

The figures come from sign-off's ir check in signoff-14, at 6.99 ns. At
6.66 ns (signoff-13) the workload draws more and the drop reads 0.945 mV
(0.079%) on VDD and 0.617 mV (0.051%) on VSS, at the same two cells. The Metal1 rails set
the drop, because they carry each cell's current along up to half a strap pitch
(37.8 um) to the nearest via stack under a strap.

Workload power
--------------

Sign-off's power check simulates the testbench's workload run
(``test=workload``, two rows, 59,056 ``clk`` cycles with ``clk`` at 6.99 ns and
``ring_clk`` at 50 ns) on the final netlist and reads its activity, annotated
on every one of 169,659 pins, at the typical corner (1.2 V, 25 C).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - group
     - route-30
     - release 1.1
     - source
   * - total
     - 44.41 mW
     - 43.97 mW
     - signoff-14, signoff-10
   * - clock network, its buffers and clock gates
     - 8.66 mW
     - 8.39 mW
     - signoff-14, signoff-10
   * - sequential
     - 18.94 mW
     - 18.29 mW
     - signoff-14, signoff-10
   * - combinational
     - 8.47 mW
     - 8.91 mW
     - signoff-14, signoff-10
   * - SRAMs
     - 8.34 mW
     - 8.38 mW
     - signoff-14, signoff-10
   * - leakage, in the groups above
     - 0.060 mW
     - 0.058 mW
     - signoff-14, signoff-10

The same run at 6.66 ns (signoff-13) reads 46.60 mW, of which the clock
network 9.09 mW. The clock gates held off 46.0% of the ``clk`` edges of the
flops in this run on release 1.1 (``scripts/clock_gating.py`` on signoff-10),
as in release 1.0.1; the script stops on route-30's netlist, whose clock nets
reach antenna diodes that its trace does not expect, so the share was not
measured on route-30. The clock network's share fell from 46% to 19% with the
tree built from its sinks in release 1.1 (specification, section Clock tree).
The 65,569 decap cells take 0.048 mW of the 0.060 mW of leakage
(``power/instances.tsv`` of signoff-14). The
simulation has no cell delays, so glitch power is left out, and the output
stream was never held long enough to raise the hold enable.

Decoupling capacitance
----------------------

The rows hold the kit's decap cells. ``flow/decap.tcl`` places them before
detailed routing, in every row site they fit, with ``sg13g2_decap_8`` first and
``sg13g2_decap_4`` in the gaps, fixed so that later steps leave them in place.
Eight rows (30.24 um) along each SRAM are left to the fill cells, because the
antenna repair after routing puts its diodes beside the SRAM pins. The gaps that
no decap cell fits take ``sg13g2_fill_1`` and ``sg13g2_fill_2``.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - figure
     - value
     - source
   * - decap cells
     - 65,569
     - route-30, ``FLW-0901`` in the ECO's log
   * - their area
     - 776,806 um2
     - route-30
   * - share of the row area free of placed cells
     - 86.6% (of 897,105 um2)
     - route-30

Release 1.0 had no decap cells, because they broke the Metal1 spacing rule M1.b
next to some cells. Placed before detailed routing, so that the router keeps
its Metal1 clear of them, they leave the kit's deck clean in sign-off's drc
check (``runs/decap.rst`` traces the fault and the trials). The capacitance of
the decap cells has not been extracted, and dynamic IR drop has not been
analysed. The chip must still budget the block's switching current, chiefly
that of the clock network (section Workload power), with decoupling of its own
near the block.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 16 28

   * - clock
     - pin
     - func
     - shift
     - tree
   * - ``clk``
     - south edge, at the south-west corner
     - 6.99 ns (143 MHz)
     - 40 ns (25 MHz)
     - trunk from the corner to every sink, the six A_CLK pins included
   * - ``ring_clk``
     - north edge, with the ring pins
     - 50 ns (20 MHz)
     - 40 ns (25 MHz)
     - a small tree of its own

The two clocks are asynchronous, and every crossing between them is inside the
block. The constraints give a setup uncertainty of 210 ps and a hold uncertainty
of 50 ps, and drive both clock pins with ``sg13g2_buf_4``. The block has no
clock output.

Insertion delay
---------------

The chip's clock spine ends at the ``clk`` pin, and the chip balances its own
sinks against the block's insertion delay. The requirement is at most 2.7 ns of
insertion delay and 0.6 ns of skew over every ``clk`` sink.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 14 14 16

   * - ``clk``, corner
     - earliest sink
     - latest sink
     - mean
     - skew
     - source
   * - slow, 1.08 V, 125 C
     - 1.975 ns
     - 2.491 ns
     - 2.174 ns
     - 0.517 ns
     - route-30
   * - fast, 1.32 V, -40 C
     - 0.869 ns
     - 1.110 ns
     - 0.960 ns
     - 0.241 ns
     - route-30

The figures are the late arrivals of the rising edge at each sink, from
``make check-clock-tree`` on route-30 with the flow's final extraction at each
corner, which carries sign-off's capacitance scaling. The skew at slow is within
the 0.6 ns limit but over the specification's 0.45 ns target; the latest sinks
are W1's write-data registers.
They carry the constraints' 5% late derate and the ``sg13g2_buf_4`` at the pin,
so they read 5% above the mean arrival of the next table.

Every port budget counts from its clock's mean arrival at the block's
registers, taken midway between early and late arrival and without the SRAMs.
The hand-off constraints name the register nearest that mean as the reference
pin of each budget. A chip register that talks to the block should therefore be
clocked at that arrival, and the budgets of the interface specification,
section Ports, then apply as stated. Sign-off also holds the clock at every port
register within 0.5 ns of the mean for ``clk`` and 1.5 ns for ``ring_clk`` in
``func`` (port skew). Its constraint and port-skew checks pass in both modes.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 22 18

   * - clock
     - corner
     - mean arrival at the registers
     - port registers off the mean, at most
     - source
   * - ``clk``
     - slow, 1.08 V, 125 C
     - 2.071 ns
     - 0.288 ns
     - signoff-14
   * - ``clk``
     - fast, 1.32 V, -40 C
     - 0.915 ns
     - 0.138 ns
     - signoff-14
   * - ``ring_clk``
     - slow, 1.08 V, 125 C
     - 0.474 ns
     - 0.007 ns
     - signoff-14
   * - ``ring_clk``
     - fast, 1.32 V, -40 C
     - 0.207 ns
     - 0.006 ns
     - signoff-14

Resets
======

Both resets are active low. Each asserts asynchronously, so its domain is in
reset as soon as the pin falls, and releases through its own two-flop
``sws_reset_sync``, so the domain leaves reset at the second edge of its clock
after the pin rises. The chip needs no synchronizer of its own. Inside the
block each pin is bounded by ``set_max_delay`` of one period of its clock (6.99
ns and 50 ns in ``func``, 40 ns in ``shift``), and removal is not checked from
the pins.

.. list-table::
   :header-rows: 1
   :widths: 16 14 26 44

   * - reset
     - pin
     - minimum low time
     - clears
   * - ``rst_n``
     - south edge, beside ``clk``
     - 4 ``clk`` cycles (27.96 ns at 143 MHz), ``clk`` running, and
       ``ring_clk`` running with a period of at most 1 us from the fall until
       the next row starts
     - the ``clk`` domain. The ring keeps its settings.
   * - ``ring_rst_n``
     - north edge
     - 4 ``ring_clk`` cycles (200 ns at 20 MHz), ``ring_clk`` running
     - the ring. The core keeps its frames and results, and the next row waits
       while the ring is in reset, unless the core had already loaded the
       settings.

Each length covers the two flops of the domain's reset synchronizer and the two
of the handshake synchronizer that it clears, and gives every SRAM a clock edge
with A_MEN low (specification, section Resets). The two resets need no order
between them. Either can be asserted alone at any time, and both can be released
in either order, provided that ``ring_clk`` runs as the table above states after
``rst_n`` falls (specification, section Resets). The clocks must run through the
low time, and ``scan_mode`` and ``scan_en`` must be low when a reset is
released, because under ``scan_mode`` each reset pin drives its registers
directly and bypasses the synchronizer. The synchronizers are scan flops and
shift with the chains, so after any scan operation both resets must be applied
in ``func`` before functional use. What is seen at the ports around each reset
is given in the interface specification, section Resets at the ports.

Register ring
=============

The block is one segment of the chip's register ring. Its six pins are on the
north edge. ``ring_shift``, ``ring_update`` and ``ring_sdi`` are sampled at the
rising edge of ``ring_clk``, and ``ring_sdo`` is a register. The chip's wiring
and the neighbouring segments may take 22.5 ns of the 50 ns ring period on each
ring input and on ``ring_sdo``, counted from ``ring_clk``'s mean arrival at the
block's registers, with a minimum of 0 ns for hold. From ``ring_sdi`` to ``ring_sdo`` the
segment is 23 flops long while ``ring_shift`` is high and ``ring_update`` low
(22 in the shift register and the output register), so a host that writes or
reads segments further down the chain counts 23 for this one. The 22 settings
bits and the write and read sequences are given in the interface specification,
section Register ring.

The settings reach the core through a four-phase handshake inside the block,
which the chip does not see. The core's request passes a two-flop ``sws_sync``
on ``ring_clk`` and the ring's acknowledge a two-flop ``sws_sync`` on ``clk``,
and the 22 bits cross in a snapshot register that is stable whenever the core
loads it. The constraints bound these crossings to 6.99 ns of wire and cell delay
in each direction, without a hold check. The core runs one handshake before
every row, and it takes at most 4 ``ring_clk`` periods and 4 ``clk`` cycles
(specification, section Settings handshake). Rows start only while
``ring_clk`` runs and ``ring_rst_n`` is high, and a slower ``ring_clk``
lengthens every row by its longer handshake. From the fall of ``rst_n`` until
the next row starts its period must be at most 1 us (section Resets).

Scan
====

Every flop is a scan flop, and every clock gate is opened by ``scan_en``. The
mode pins are static in each mode.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - timing
   * - ``func``
     - 0
     - 0
     - constrained, ``flow/sws_func.sdc``
   * - capture
     - 1
     - 0
     - not constrained
   * - ``shift``
     - 1
     - 1
     - constrained, ``flow/sws_shift.sdc``, both clocks at 40 ns

In ``shift`` the scan inputs and outputs have a budget of a quarter of the
period (10 ns), counted on ``clk`` for chains 0 to 7 and on ``ring_clk`` for
chain 8. Both reset pins must be held high while the chains shift, because under
``scan_mode`` a low reset pin clears the flops directly.

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 22 14 16

   * - chain
     - clock
     - in
     - out
     - flops
     - source
   * - 0
     - ``clk``
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 597
     - route-30
   * - 1 to 7
     - ``clk``
     - ``scan_in[1]`` to ``scan_in[7]``
     - ``scan_out[1]`` to ``scan_out[7]``
     - 601 each
     - route-30
   * - 8
     - ``ring_clk``
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 73
     - route-30
   * - all
     -
     -
     -
     - 4,877
     - route-30

The lengths are counted on the route-30 database by ``scripts/scan_shift.tcl``,
the chain tracer of ``make check-scan``, whose shift simulation passes on all
nine chains of that netlist. No chain inverts between its input and its output,
no chain crosses a clock, no lockup latch is used and no chain ends on the first
stage of a synchronizer. The chains are stitched by location after global
placement, so the order changes with every placement, and the scan-inserted
netlist of the hand-off is the reference for test patterns.

Throughput and backpressure
===========================

Two runs of the testbench hold the row throughput and the streams' behaviour
under backpressure. Each compares every result word, all 64 bits of each of the
30 beats of a row, with the reference model. The figures come from the bench
check of signoff-14, which runs them on the RTL, and its gatesim check runs both
again on the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - run
     - conditions
     - result
   * - ``test=workload``
     - two rows, both streams free
     - 28,169 cycles a row against the limit of 28,700 at two correlator lanes,
       60 words bit-exact
   * - ``test=backpressure,seed=2``, its last two rows
     - two rows back to back, random gaps on ``s_axis`` and random
       ``m_axis_tready`` low cycles
     - 60 words bit-exact, with 788 input gaps, 551 input waits and 16,484 output
       stalls. The rows took 34,768 and 34,472 cycles.

The counts and the random settings of the backpressure run are defined in the
Bench results document. A throttled row has no time limit.

Timing
======

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - figure
     - value
     - source
   * - setup WNS, slow corner, ``func``
     - 0.381 ns, no endpoint below 0
     - signoff-14
   * - setup WNS, slow corner, ``shift``
     - 5.472 ns
     - signoff-14
   * - hold WNS, slow and fast corners, both modes
     - 0.252 ns and 0.077 ns
     - signoff-14
   * - hold at the SRAM inputs, slow and fast corners, both modes
     - 0.252 ns and 0.077 ns (W3 ``A_DIN[31]``), no pin below 0
     - signoff-14, ``flow/sram_pin_report.tcl``

The hold-enable, twiddle and reference-sample paths close as single-cycle paths. No
multicycle or false-path exception covers any of their endpoints, and the check
fails when one does (``make check-critical-paths-selftest``). Their worst slack
on route-30, with propagated clocks and the flow's final extraction at each
corner, is the same in ``func`` and ``shift`` for hold. In ``shift`` the 40 ns
period leaves every setup slack above 33 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - path, ``func``
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - hold enable (``u_sequencer.hold`` to 52 clock-gate enables and the 12
       SRAM enables)
     - 2.193 ns
     - 0.994 ns
     - 4.987 ns
     - 0.363 ns
   * - twiddle (64 twiddle registers of both butterfly lanes)
     - 3.082 ns
     - 0.854 ns
     - 5.359 ns
     - 0.297 ns
   * - reference sample (48 lane reference inputs)
     - 5.208 ns
     - 0.460 ns
     - 6.146 ns
     - 0.133 ns

The figures come from ``make check-critical-paths`` on route-30.

Sign-off times both modes at the slow and fast corners with its own extraction
and the constraints' 5% derates.

The figures above are at 6.99 ns, the 143 MHz grade. At 6.66 ns, the 150 MHz
grade, route-30 reads 0.051 ns of setup at slow in ``func``, 5.142 ns in
``shift``, and the same hold (signoff-13), and the three paths have 1.863,
2.752 and 4.878 ns of setup at slow (``make check-critical-paths``). Release
1.1's layout misses 6.66 ns by 0.137 ns on the SRAM reads
(``runs/first-150.rst``).

Views
=====

``make views`` builds every view in ``build/views`` from the final database of
the flow variant ``eco`` and from sign-off's own extraction of it
(``signoff run --only parasitics``). ``make signoff`` builds them ahead of the
sign-off run, with ``NUM_CORES`` jobs side by side.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - view
     - file
     - made by
   * - GDS
     - ``sws.gds``
     - copy of the variant's ``6_final.gds``
   * - LEF abstract
     - ``sws.lef``
     - ``flow/abstract.tcl`` (``write_abstract_lef -bloat_occupied_layers``),
       then ``flow/abstract_lef.py``, which adds the antenna data and cuts the
       obstructions back around the pins
   * - Liberty, ``func`` and ``shift`` at slow (1.08 V, 125 C) and fast
       (1.32 V, -40 C)
     - ``sws_func_slow_1p08V_125C.lib`` and the three like it
     - ``flow/liberty_view.py`` from the block's own port timing
       (``scripts/port_timing.tcl``), with propagated clocks, that corner's
       extraction and only that corner loaded
   * - scan-inserted netlist
     - ``sws.v``
     - copy of the variant's ``6_final.v``
   * - SPEF, maximum and minimum RC
     - ``sws_max_rc.spef``, ``sws_min_rc.spef``
     - sign-off's extraction at the slow and at the fast corner
   * - SDC, ``func`` and ``shift``, for each speed grade
     - ``sws_func.sdc`` and ``sws_shift.sdc`` (143 MHz), ``sws_150_func.sdc``
       and ``sws_150_shift.sdc`` (150 MHz)
     - ``flow/handoff_sdc.tcl``, the mode's constraints at the grade's period
       with every budget's reference register resolved at the slow corner

A chip that clocks ``clk`` at 6.66 ns takes the 150 MHz grade's SDC, and one
at 6.99 ns the 143 MHz grade's. The two differ in the period of ``clk`` and in
the bounds that follow it, the reset pin's and the crossings' maximum delays,
which are one functional period. The port budgets in nanoseconds, the LEF, the
Liberty views, the netlist and the SPEF are the same for both grades, because
the block's port timing does not depend on the period. The views committed in
``views/`` are route-30's, whose layout is signed off at both grades.

Liberty
-------

Each Liberty view states the block's port timing as sign-off times it, with
the constraints' 5% derates on cell and net delays. Clock uncertainty is left
to the chip's constraints and is not in the arcs. The block is timed at each
point of the tables below in a session of its own, with each port driven by the
stated transition and each output loaded by the stated capacitance, and the
constraints' driving cells removed, since the chip times its own drivers.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - table
     - index
     - points
   * - setup and hold (``setup_rising``, ``hold_rising``)
     - clock pin transition by data pin transition
     - 0.03, 0.1, 0.25, 0.5 ns by 0.02, 0.05, 0.1, 0.2, 0.4, 0.7, 1.0 ns
   * - clock to output and output transition (``rising_edge``)
     - clock pin transition by output load
     - 0.03, 0.1, 0.25, 0.5 ns by 0.001, 0.005, 0.015, 0.04, 0.08, 0.15,
       0.3 pF
   * - clock tree (``min_clock_tree_path``, ``max_clock_tree_path``)
     - clock pin transition
     - 0.03, 0.1, 0.25, 0.5 ns

A setup arc is the late data path less the early capture clock latency plus the
register's setup time, and a hold arc the late capture clock latency less the
early data path plus the hold time, so the arcs already hold the block's
on-chip variation. Each output has two ``rising_edge`` arcs, the latest arrival
with the late derate in mode ``late`` and the earliest with the early derate in
mode ``early`` of the mode definition ``ocv``. Both modes are active unless a
mode is set, so a timer takes the first for setup at the chip's capture
registers and the second for hold. Two arcs that no mode or condition tells
apart are merged into one by OpenSTA, which then loses the early arc.

The chip must time the block with propagated clocks and keep its own derates
off the block's arcs, for example
``set_timing_derate -early -cell_delay 1.0 [get_lib_cells */sws]`` and the same
with ``-late``. Otherwise the chip's derates apply a second time to delays that
already carry them. No mode of ``ocv`` may be set on the block.

VDD and VSS are ``pg_pin`` groups, primary power and primary ground, with a
``voltage_map`` at the corner's voltage, and every signal pin names them as its
related power and ground pins. Each data input has a ``max_transition`` of
1.0 ns, the block's own transition limit from the flow's constraints, and each
clock pin one of 0.5 ns, the top of the clock transition index. Each output has
a ``max_capacitance`` that keeps its transition within 1.0 ns, capped at the
0.3 pF top of the load index. The input capacitance is the port net's pin and
wire capacitance in the block.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - corner
     - output ``max_capacitance``
     - leakage (``cell_leakage_power``)
   * - slow, 1.08 V, 125 C
     - 0.107 to 0.300 pF
     - 68.38 uW in ``func``, 68.26 uW in ``shift``
   * - fast, 1.32 V, -40 C
     - 0.300 pF on every output
     - 204.36 uW in ``func``, 204.32 uW in ``shift``

The figures come from the views of route-30 (``make views-commit``), which are
the committed views. The leakage is that of the final layout at
the timer's default state probabilities. At the fast corner it is six times
release 1.0.1's (32.43 uW), because the kit's Liberty gives each
``sg13g2_decap_8`` 2,937 pW there (197 pW at slow), and the rows hold 65,569
decap cells. The dynamic power is not in the views. The workload figure of
section Workload power, 44.41 mW at typical and 6.99 ns, is the one to budget, and its
activity comes from the testbench's workload run simulated on the final
netlist.

LEF abstract
------------

Every signal pin carries its antenna data as LEF 5.8 states it, ahead of its
``PORT``: ``ANTENNAMODEL OXIDE1``, ``ANTENNAGATEAREA`` (the gate area of every
cell input on the pin's net, from the cells' own abstracts), ``ANTENNADIFFAREA``
(the driver's diffusion and that of any ``sg13g2_antennanp`` diode on the net),
and ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` for each layer of
the block's own wire from the pin to its cells. A zero area is left out, as in
the kit's own abstracts. The largest areas are 1.45 um2 of gate on ``clk``,
4.03 um2 of diffusion on ``scan_mode`` and 180.0 um2 of Metal4 on
``scan_out[2]``.

The obstructions cover Metal1 to TopMetal1 over the whole die except around
each pin shape, where the pin's layer is cut back by that layer's spacing at
the pin's width (Metal2 and Metal3 0.21 um, TopMetal1 1.64 um). No obstruction
overlaps or touches a pin. TopMetal2 is neither obstructed nor used.

Checks of the views
-------------------

``make check-views`` holds the LEF to the database: size, pins, edges, layers,
supplies, antenna data within 0.5% or 0.01 um2 of the areas that it computes
from the database and the kit's cell abstracts, each pin's clearance to every
obstruction, and the obstructions' coverage of the rest of the die. It holds
each Liberty view to the block timed again in its mode at its corner, at a point
between the tables' steps (0.15 ns clock and 0.08 ns data transition, 25 fF)
and at the view's own limits (every input at its ``max_transition``, every
output at its ``max_capacitance``). Setup, hold, clock-to-output, output
transition and clock tree arcs must read within 10 ps of the block's derated
figures (transitions within 10 ps and 3%), the input capacitance within
0.5 fF, the leakage within 0.5%, and the block must have no transition or
capacitance violation at the limits. It also checks the supplies, the related
supply pins and the two modes of each output. ``make check-views-selftest``
must see it fail on a pin moved to another edge, a LEF without antenna data, an
obstruction over a pin, a setup table 0.1 ns off, OpenSTA's own model of the
block without the derates (``write_timing_model``), and VDD written as a
signal pin.

``make views-commit`` copies the LEF, the Liberty views and each grade's
hand-off SDC into ``views/`` and regenerates the pin table of section Pins. Sign-off's rebuilt check holds the
committed views to a fresh build.

Limits of the views
-------------------

The tables extrapolate beyond their indices. A clock transition above 0.5 ns
or a data transition above 1.0 ns is over the pins' stated limits.

The fast views time the SRAMs with the kit's 1.32 V, -55 C library, the only
fast SRAM corner of the flow platform.

``m_axis_tdata[63:62]`` are tied to 0 inside the block, so they have no timing
arc, and the transition of their tie cell is not stated.

The views have been read by OpenSTA and OpenROAD only. How another timer treats
the mode definition ``ocv`` has not been tried.

Not checked
===========

- DRC ran the kit's main deck. The extra rules were left out, as sign-off does
  at a release of a block of over 10,000 cells, and because they did not finish
  in an hour on one core (signoff-6). The density rules were not run, and the
  block has no metal fill, so density is left to the chip's fill.
- A chip grid sparser than the one assumed in section Chip grid has not been
  analysed. The IR drop was computed at the typical corner, with ideal supplies
  at the crossings, so the chip grid's own drop and the TopVia2 resistance are
  left out, and no dynamic drop was computed.
- The power was computed at the typical corner only, without glitch power.
- Flat timing of the block with the chip has not been run. The block is timed
  alone against its port budgets.
- The capture mode is not timed.
- Dynamic IR drop has not been analysed (section Decoupling capacitance).
- No antenna check across the block's pins has been run at the chip. The block's
  own antenna check passes (signoff-13, signoff-14), and the LEF states each pin's antenna
  data for the chip's router.
- The hand-off SDC resolves each budget's reference register at the slow corner.
  At the fast corner sign-off picked another register on eco-2 (signoff-6), and
  the difference between their arrivals has not been measured.
- The abstract has been read back by OpenROAD's LEF reader, without a warning,
  but not by a chip-level placer or router.

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - state
   * - power grid
     - The Metal5 stripes over the logic of the reviewed grid are not built
       (PDN-0179), so the Metal1 rails reach TopMetal1 only through the via
       stacks under the straps and set the drop (section Static IR drop).
   * - decoupling
     - The decap cells' capacitance has not been extracted, and the block's
       dynamic IR drop has not been analysed (section Decoupling capacitance).
   * - chip-level checks
     - flat timing with the chip, a sparser chip grid and the abstract in the
       chip's router, as listed in section Not checked
