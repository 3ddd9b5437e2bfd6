=====================
sws integration notes
=====================

``sws`` is one flat hard macro in IHP SG13G2 with six
``RM_IHPSG13_1P_256x64_c2_bm_bist`` SRAMs, placed between the particle-velocity
estimator, which abuts its west edge, and the speed-map writer, which lies
across the die to its east. It runs on ``clk`` at 143 MHz and on ``ring_clk``
at 20 MHz, asynchronous to each other. What is seen at the ports is specified in
the interface specification, and the design in the specification.

The block is routed and streamed, and not signed off (README, section Open
items). Figures come from run place-7 (``make ci`` from a clean tree) where a
table names no other source, and from the routed layout after its ECO (eco-2,
``runs/``) where it does. Pin positions and chain orders may still change until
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

.. include:: pins.rst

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
grid's own drop adds to it. The block's drop has not been measured at those feed points, so the
TopMetal2 pitch that the limit needs is not known (section Open items).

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
With the designed trunk, insertion delay over every ``clk`` sink is 2.388 to
2.714 ns at the slow corner (14 ps over the limit) and 1.172 to 1.484 ns at the
fast corner, with a skew of 0.325 ns and 0.312 ns (route-10). The port budgets of every interface are given in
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
   * - setup WNS, slow corner, extracted, func
     - -0.234 ns (13 endpoints, open)
     - signoff-6 (eco-2)
   * - hold WNS, slow and fast corners, both modes
     - 0.088 ns and 0.027 ns
     - signoff-6 (eco-2)
   * - hold-enable path, setup and hold slack
     - 0.746 ns and 0.630 ns
     - eco-2, make check-critical-paths
   * - twiddle path, setup and hold slack
     - 3.152 ns and 0.289 ns
     - eco-2, make check-critical-paths
   * - reference-sample path, setup and hold slack
     - 4.768 ns and 0.229 ns
     - eco-2, make check-critical-paths
   * - power of the workload run
     - 66.08 mW
     - signoff-6
   * - static IR drop, fed over every TopMetal1 strap
     - 0.099% (VDD), 0.092% (VSS)
     - signoff-6

The three named paths close as single-cycle paths with no exception.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - view
     - source
     - status
   * - GDS
     - ``make eco``, ``6_final.gds`` of the flow variant ``eco``
     - built, not signed off
   * - LEF abstract
     - no Makefile target yet
     - not yet built
   * - Liberty, slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - no Makefile target yet
     - not yet built
   * - scan-inserted netlist
     - routed database
     - built, ``6_final.v`` of the variant ``eco``
   * - SPEF
     - routed database
     - built by the flow's extraction, ``6_final.spef`` of the variant ``eco``;
       sign-off extracts its own
   * - SDC, ``func`` and ``shift``
     - ``flow/sws_func.sdc`` and ``flow/sws_shift.sdc``, both reading
       ``flow/sws_interfaces.sdc``
     - written, pass the early constraint checks of ``make early``

LEF and Liberty views have no Makefile target yet. The SDC files read one procedure from the
sign-off installation (``at_mean_arrival``), so the SDC of the hand-off must be
written out without it.

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - item
     - state
   * - setup after the ECO
     - -0.234 ns on 13 endpoints (eco-2), butterfly outputs to W0 write
       registers
   * - clock insertion delay
     - 2.714 ns at slow, 14 ps over the limit; skew 0.325 ns
   * - static IR drop and the chip's TopMetal2 pitch
     - 0.099% fed over every strap; not measured at the chip's feed points,
       so the TopMetal2 pitch that the limit needs is not known. The plan's
       Metal5 stripes over the logic are not built (PDN-0179), so the rails
       reach TopMetal1 only through the via stacks under the straps.
   * - pin order and chain order
     - set by the placer, fixed only by the hand-off LEF and netlist
   * - size
     - 58,105 placed cells (eco-2) against the architecture plan's 33,000
       (specification, section Size)
   * - hand-off views
     - no Makefile target yet for LEF and Liberty; GDS, netlist and SPEF are
       the results of the flow variant ``eco``
   * - sign-off
     - every check has run (signoff-6); all pass but setup. The block is not
       signed off.
