=====================
sws integration notes
=====================

``sws`` is one flat hard macro in IHP SG13G2 with six
``RM_IHPSG13_1P_256x64_c2_bm_bist`` SRAMs, placed between the particle-velocity
estimator, which abuts its west edge, and the speed-map writer, which lies
across the die to its east. It runs on ``clk`` at 143 MHz and on ``ring_clk``
at 20 MHz, asynchronous to each other. What is seen at the ports is specified in
the interface specification, and the design in the specification.

The block is placed, not routed. Every figure below comes from run place-7
(``make ci`` from a clean tree) unless a table names another source. Pin
positions and chain orders are those of that placement and will change until
the hand-off views are built.

Outline and layers
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die
     - 1,909.44 x 1,281.42 um, rectangle, origin at the lower left corner
   * - core
     - 1,889.28 x 1,258.74 um, at 10.08 um and 11.34 um from the die edges
   * - signal routing
     - Metal2 to TopMetal1
   * - supply pins
     - TopMetal1
   * - TopMetal2
     - not used by the block, free for the chip grid and chip routing

The outline is fixed. The six SRAMs block Metal1 to Metal4 over their own area
(specification, section Floorplan).

Pins
====

Each interface lies in its own range on one edge. Signal pins on the north and
south edges are on Metal2 and those on the west and east edges on Metal3. The
pin placer chooses the order within a range, so the order of bits is not
fixed, and the LEF of the hand-off is the reference for positions.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 24 32

   * - pins
     - edge
     - layer
     - allowed range (um)
     - placed, place-7 (um)
   * - ``clk``, ``rst_n``
     - south
     - Metal2
     - x = 12.08 to 50.08
     - ``clk`` at x = 48.48, ``rst_n`` at 49.44
   * - ``scan_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - south
     - Metal2
     - x = 1,064.24 to 1,104.56
     - x = 1,065.12 to 1,104.48
   * - ``s_axis_*`` (67 pins)
     - west
     - Metal3
     - y = 150.12 to 940.12
     - y = 762.30 to 939.54
   * - ``m_axis_*`` (67 pins)
     - east
     - Metal3
     - y = 150.12 to 940.12
     - y = 150.78 to 926.10
   * - ``ring_*`` (6 pins)
     - north
     - Metal2
     - x = 1,593.96 to 1,894.36
     - x = 1,594.08 to 1,598.88

The clock pin is at the south-west corner, where the chip's clock spine ends.

Power
=====

The block has one supply pair, VDD and VSS, at 1.08 V to 1.32 V over the
corners. Its supply pins are vertical TopMetal1 straps, 4.0 um wide, over the
full die height (y = 0 to 1,281.42 um), 25 of each net.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - net
     - strap centres (um)
     - pitch
   * - VSS
     - x = 23.68 + 75.6 n, n = 0 to 24
     - 75.6 um, alternating with VDD every 37.8 um
   * - VDD
     - x = 61.48 + 75.6 n, n = 0 to 24
     - 75.6 um

The chip's TopMetal2 straps must run east to west across the block and land on
the TopMetal1 straps with TopVia2 where they cross. Every TopMetal1 strap of
each net must be crossed by at least one chip strap of that net. The block's
static drop limit is 3% per rail, its share of the chip's budget, and the chip
grid's own drop adds to it. The block's drop has not yet been measured, so the
TopMetal2 pitch that the limit needs is not yet known (section Open items).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 44

   * - clock
     - func
     - shift
     - uncertainty
     - requirement at the pin
   * - ``clk``
     - 6.99 ns
     - 40 ns
     - setup 210 ps, hold 50 ps
     - insertion delay at most 2.7 ns and skew at most 0.6 ns over every sink,
       the six A_CLK pins included
   * - ``ring_clk``
     - 50 ns
     - 40 ns
     - setup 210 ps, hold 50 ps
     - asynchronous to ``clk``

Both clocks are driven by ``sg13g2_buf_4`` in the constraints. The block
builds its own clock trees, so the chip sees one clock pin for each clock.
Insertion delay and skew have not yet been measured, because no clock tree has
been built in a recorded run. The port budgets of every interface are given in
the interface specification, section Ports, and hold in both modes.

Resets
======

Both resets are active low, assert asynchronously and release through a
two-flop synchronizer inside the block. The chip needs no synchronizer of its
own, and the pins are bounded by ``set_max_delay`` of one functional period of
their clock (6.99 ns and 50 ns).

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - reset
     - minimum low time
     - note
   * - ``rst_n``
     - 4 ``clk`` cycles, clock running
     - the ring keeps its settings
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles, clock running
     - the core keeps its frames and results, and the next row waits while
       the ring is in reset

The reasons for these lengths and what each reset clears are given in the
specification, section Resets. Under ``scan_mode`` each reset pin drives its
registers directly, so both resets must be held high while chains shift.

Register ring
=============

The block is one segment of the chip's register ring on ``ring_clk``. From
``ring_sdi`` to ``ring_sdo`` the segment is 23 flops long while ``ring_shift``
is high and ``ring_update`` low (22 in the shift register and the output
register). A host that writes or reads segments further down the chain must
count 23 for this one. The 22 settings bits and their read-back are given in
the interface specification, section Register ring.

Scan
====

Every flop is a scan flop, and every clock gate is opened by ``scan_en``. The
``shift`` mode sets ``scan_mode`` and ``scan_en`` high with both clocks at
40 ns. Only the ``func`` and ``shift`` modes are constrained, so a capture
cycle with ``scan_mode`` high is not timed.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - chain
     - clock
     - in
     - out
     - flops, place-7
   * - 0
     - ``clk``
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 579
   * - 1 to 7
     - ``clk``
     - ``scan_in[1]`` to ``scan_in[7]``
     - ``scan_out[1]`` to ``scan_out[7]``
     - 583 each
   * - 8
     - ``ring_clk``
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 73
   * - all
     -
     -
     -
     - 4,733

The lengths and the order come from ``make check-floorplan`` on place-7. The
chains are stitched by location after global placement, so the order changes
with every placement, and the scan-inserted netlist of the hand-off is the
reference for test patterns. No chain crosses a clock, no lockup latch is used
and no chain ends on the first stage of a synchronizer.

Timing as placed
================

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - figure
     - value
     - source
   * - setup WNS, slow corner, ideal clocks
     - -0.054 ns
     - place-7
   * - setup TNS, slow corner, ideal clocks
     - -0.309 ns
     - place-7
   * - hold WNS, fast corner, before hold repair
     - -0.289 ns
     - place-7
   * - hold-enable path, setup slack
     - 0.249 ns
     - place-7
   * - twiddle path, setup slack
     - 2.415 ns
     - place-7
   * - reference-sample path, setup slack
     - not yet measured
     -
   * - clock tree, routing, extracted timing, static IR drop
     - not yet run
     -

The three named paths close as single-cycle paths with no exception. Placed
figures use placement parasitics only and are estimates.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - view
     - source
     - status
   * - GDS
     - ``make finish``
     - not yet built
   * - LEF abstract
     - no Makefile target yet
     - not yet built
   * - Liberty, slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - no Makefile target yet
     - not yet built
   * - scan-inserted netlist
     - routed database
     - not yet built. The placed database of place-7 holds the stitched
       chains.
   * - SPEF
     - routed database
     - not yet built
   * - SDC, ``func`` and ``shift``
     - ``flow/sws_func.sdc`` and ``flow/sws_shift.sdc``, both reading
       ``flow/sws_interfaces.sdc``
     - written, pass the early constraint checks of ``make early``

None of the routed views exists yet. The SDC files read one procedure from the
sign-off installation (``at_mean_arrival``), so the SDC of the hand-off must be
written out without it.

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - item
     - state
   * - clock tree, routing, GDS, extraction
     - not yet run. Setup is -0.054 ns and hold -0.289 ns as placed.
   * - reference-sample path
     - slack not yet measured
   * - clock insertion delay and skew
     - not yet measured
   * - static IR drop and the chip's TopMetal2 pitch
     - not yet measured. The plan's Metal5 stripes over the logic are not
       built (PDN-0179), so the rails reach TopMetal1 only through the via
       stacks under the straps.
   * - sign-off capacitance on the I0 and I1 A_DOUT pins
     - not yet run. Hold cells added after placement are not kept in the
       input-bank channel.
   * - pin order and chain order
     - set by the placer, fixed only by the hand-off LEF and netlist
   * - size
     - 52,578 placed cells against the architecture plan's 33,000
       (specification, section Size)
   * - hand-off views
     - no Makefile target yet for LEF, Liberty, netlist, SPEF and SDC
   * - sign-off
     - only lock, design, bench, coverage, mutants and the early constraint
       checks have run. The block is not signed off.
