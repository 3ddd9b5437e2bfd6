Closure of the frozen design
============================

These runs carry the frozen RTL (commit 76d0f35) and the outline fixed with it. They follow the
findings on signoff-6 in turn: the flow and sign-off read different figures, the last setup
paths ran into the W0 write registers, timing-driven placement was off without a measurement,
the ECO did not rebuild in one piece, the clock insertion delay missed its limit, and hold was
thin. Run route-13 is one ``make signoff`` from a clean tree at commit f9700e0, the flow of
``runs/correlation.rst``. The experiments below it start from its stages.

Parasitics
----------

``runs/correlation.rst`` gives the cause: sign-off scales the extracted capacitance by 1.12 at its
slow corner and 0.88 at its fast one, and the flow read its nominal extraction once for both.
With the capacitance scaled per corner in the flow's estimates and final report, route-13's
final figures are sign-off's own.

.. list-table::
   :header-rows: 1

   * - route-13, base layout
     - flow's final report (``6_final_corners.txt``)
     - sign-off's extraction, read by the ECO's first round
   * - setup, slow (ns)
     - 0.056, TNS 0
     - 0.056, TNS 0
   * - hold, fast (ns)
     - 0.077
     - 0.077
   * - hold, slow (ns)
     - 0.218
     -

The stated tolerance is 10 ps at each corner; the two agree to the picosecond. Route-10's flow
report had read -0.405 ns where sign-off read -0.909 ns.

One more difference was found on the way. The flow's detailed placement sources the platform's
``setRC.tcl``, which writes 2 ohm into the database's Via1 to Via4 (the technology LEF states
20 ohm), and the final extraction read that. ``flow/set_rc.tcl`` now takes the cut resistances
from the technology LEF and writes them back, and ``flow/post_place.tcl`` sources it again after
the flow's detailed placement.

Write paths into the banks
--------------------------

Signoff-6's worst paths ended at the bank access registers: ``u_butterfly0.top[16]`` to
``u_bank_w0.access_write_data[7]`` at -0.234 ns, and on route-10 before the ECO
``u_sequencer.early_load[3]`` to ``u_bank_w1.access_write_data[26]`` at -0.909 ns. The cells of
the bank-select multiplexer were single-drive gates carrying long wires between the band and
the SRAM rows: an ``sg13g2_nand3_1`` at 108 fF and 1.47 ns of slew (1.31 ns of delay), an
``sg13g2_o21ai_1`` at 124 fF and 1.95 ns (2.17 ns), an ``sg13g2_a22oi_1`` at 120 fF and 1.19 ns.
The kit allows 2.5 ns transitions, so repair had no reason to buffer them, and the global-route
estimate with nominal capacitance gave them little delay.

The flow now holds every pin to 1.0 ns (``flow/sws_flow.sdc``), and repair buffers these nets.
On route-13 the same logic carries wire buffers, and the write paths into every bank meet
setup at sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - bank
     - W0
     - W1
     - W2
     - W3
     - I0
     - I1
   * - worst write-data setup slack, route-13 (ns)
     - 0.103
     - 0.165
     - 0.242
     - 0.340
     - 1.139
     - 2.460

``u_sequencer.early_load[3]`` to ``u_bank_w1.access_write_data[26]`` has 1.134 ns of slack. The
distance from the band to the SRAM rows is covered in one cycle, so the bank schedule's spare
cycle is not used and the RTL stays frozen.

Placement
---------

Grt-14 repeats route-13 from its floorplan with ``GPL_TIMING_DRIVEN = 1``, at four threads, and
stops after global route.

.. list-table::
   :header-rows: 1

   * - figure
     - route-13 (wirelength-driven)
     - grt-14 (timing-driven)
   * - setup before repair at global route (ns)
     - -0.564, 524 endpoints
     - -0.385, 443 endpoints
   * - setup after repair at global route (ns)
     - -0.203
     - -0.026
   * - global-route wirelength (m)
     - 3.86
     - 4.07

Timing-driven placement did not hold up in detailed routing. Route-16 and route-18, both
placed timing-driven, kept 172 and 175 markers on Metal4, Metal5 and TopMetal1 after 13 and 10
of the router's 20 passes and were stopped, while route-13 and route-19, placed
wirelength-driven, were clean after five and eight passes. Route-18 routes its clock nets on
every layer, as route-13 does, so the markers come with the placement and not with the clock
layers. ``GPL_TIMING_DRIVEN`` stays 0, and route-19 meets setup at sign-off's extraction
without it.

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - clock layers
     - setup at global route, after repair (ns)
     - detailed route
   * - route-13
     - wirelength
     - Metal2 up
     - -0.203
     - clean after 5 passes
   * - route-16
     - timing
     - Metal4 up
     - -0.155
     - 172 markers after 13 passes, stopped
   * - route-18
     - timing
     - Metal2 up
     - 0.019
     - 175 markers after 10 passes, stopped
   * - route-19
     - wirelength
     - Metal2 up
     - -0.228
     - clean after 8 passes

ECO
---

The ECO runs in rounds (``make eco``). Each round reads sign-off's extraction of the layout
before it, and a round that finds nothing to mend (setup and hold met at both corners, no pin
over the kit's transition or capacitance limit, no clock pin over 170 ps and no clock net over
eight loads) ends the loop. RSZ-0074 had stopped the second round of eco-2: rebuffering builds
its trees from the global routes, which a fresh session takes from the database's guides, and
for net ``_030702_`` they formed no tree (``found route to 1 pins, expected 3``). Every other
rebuffering try of eco-2 had failed on extracted nets (RSZ-0075).

- eco-3, on route-13's base layout, ran a full global route ahead of the incremental one. That
  mended the trees, but the detailed router then reworked the whole design and ended its 20
  passes with 30 to 61 markers. The run was stopped.
- eco-4 repairs setup without rebuffering, with the move sequence of global route, and
  buffers long nets by its own rule. It passed repair (setup 0.021 ns, hold 0.086 ns before
  routing) with no RSZ-0074, but the detailed router ended with 5 markers after 20 passes, and
  its antenna pass reopened 559. Eco-3 and eco-4 ran with the clock nets held to Metal4 and
  above, while route-13's clock nets use every layer, so the rerouted clock nets had to move.
  The run was stopped.
- Route-13's own ECO round found setup and hold met but ended the loop, because its end test
  did not count clock nets over the fanout limit; sign-off failed ``clk_east`` and ``clk_west``
  at nine loads. The test now counts them.
- eco-5 is route-19's first round. Sign-off's extraction gave setup 0.056 ns and hold 0.063 ns
  with one pin over the kit's limits, ``u_bank_i1.u_sram.memory/A_DOUT[51]`` at 0.07 pF against
  0.064 pF. The round still repaired timing to its margins (32 cells resized), and the detailed
  router left 27 markers where 166 rerouted nets cross W1 on Metal4, shorts and spacing against
  the SRAM's supply shapes (``settings_snapshot[0]``, ``[8]``, ``[9]``). Timing repair now runs
  only on a miss, so such a round mends the load alone.
- eco-8 repeats route-19's round with timing repair only on a miss, mending pins against the
  kit's transition limit (2.507 ns) rather than the flow's 1.0 ns. It changed 3 cells on 5 nets,
  and the detailed router was clean after 4 passes.

Clock tree
----------

The spread of route-13 drove nine loads from each side node (0.43 pF, 0.36 ns at slow), and on
eco-2 the ECO's fanout buffer sat on the deepest branch. Its insertion delay at slow, on the
routed layout with sign-off's extraction and the 5% late derate of the constraints, was 2.284 to
2.745 ns, 45 ps over the limit (``make check-clock-tree``).

- cts-5 fed the deep gates from the nearest node with room. The centre then drove seven loads,
  and every branch came later: 2.558 to 2.906 ns after the tree, against route-13's 2.468 to
  2.791 ns on the same placement.
- cts-6 gives each half of the spread a north and a south buffer side by side and routes the
  clock nets from Metal4 up, estimated with Metal4's figures. After global route it read 2.224
  to 2.625 ns, skew 0.401 ns.
- Route-15 added timing-driven placement to cts-6 and stopped at global route with nine cells of
  overflow on Metal5, the only horizontal layer open to the clock nets, in the channel between
  the W1 and I1 rows. Route-16 continued from its tree with Metal5 at full capacity, and the
  detailed router still had 172 markers on Metal4 to TopMetal1 after 13 of its 20 passes. Run
  route-17 (the same settings from a clean tree) was stopped with it.

On route-19, with the clock nets on every layer, the insertion delay at slow was 2.186 to 2.780 ns
with a skew of 0.594 ns, and 0.988 to 1.315 ns with 0.327 ns at fast (routed layout, the flow's
extraction at each corner). The latest sinks were the access registers of W0 at the far end of
the north-west SRAM row, behind a gate tap and a balance chain, 80 ps over the limit.

Route-20 repeats route-19 with the clock nets from Metal4 up (commit e50c2bf), the setting that
cts-6 measured at 2.625 ns after global route. Its placement is wirelength-driven, and the
detailed router finished clean, so the markers of route-15 to route-18 came with timing-driven
placement and not with the clock layers. ``make check-clock-tree`` on the routed layout with the
5% late derate:

.. list-table::
   :header-rows: 1

   * - corner
     - route-19, every layer (ns)
     - route-20, Metal4 up (ns)
     - limit (ns)
   * - slow, insertion delay
     - 2.186 to 2.780
     - 2.103 to 2.499
     - 2.7
   * - slow, skew
     - 0.594
     - 0.395
     - 0.6
   * - fast, insertion delay
     - 0.988 to 1.315
     - 0.956 to 1.168
     - 2.7
   * - fast, skew
     - 0.327
     - 0.213
     - 0.6

The latest sinks are still W0's access registers (2.499 ns), now 51 ps inside the target of
2.55 ns and 201 ps inside the limit. The clock's share of the workload power did not fall with
the upper layers: 30.49 mW of 66.43 mW (signoff-8), against 30.5 of 66.1 mW on eco-2. The clock
gates hold off 46.0% of the register clock edges of the workload (``runs/clock-gating.rst``).

Route-20 and the release run
----------------------------

Route-20 ran ``make finish`` at six threads and its ECO at commit dd78345. The first ECO round
read sign-off's extraction, found setup 0.100 ns and hold 0.058 ns (scan enable free), no pin
over the kit's transition or capacitance limits and no clock net over eight loads, and ended the
loop, so the final layout is the routed one. Its sign-off was cut off by a machine stop before
drc, lvs, gatesim, ir, rtl and mutants had finished, and every check that had finished passed.

Route-22 is the release run: ``make signoff NUM_CORES=6 SIGNOFF_ARGS=--record`` from a clean
checkout of commit 12a6022 with an empty build folder. It reproduced route-20 to the picosecond,
and its sign-off run signoff-8 gave ``SIGNOFF PASS sws: 30 passed``. The views committed from
route-20 passed sign-off's ``rebuilt`` check against route-22's fresh build (5 of 5 items). The
detailed router finished clean after 10 passes, and after antenna repair clean again after 4.

.. list-table::
   :header-rows: 1

   * - figure
     - flow's final report, route-22
     - signoff-8
   * - setup, slow, func (ns)
     - 0.100
     - 0.0997
   * - hold, slow (ns)
     - 0.269
     - 0.269
   * - hold, fast (ns)
     - 0.080
     - 0.080
   * - setup, slow, shift (ns)
     -
     - 5.314

The flow and sign-off agree within 1 ps on the same layout, inside the stated tolerance of
10 ps. Hold stays positive at both corners in both modes, and at every SRAM input
(``flow/sram_pin_report.tcl`` on signoff-8's extraction, ``runs/signoff-8.rst``):

.. list-table::
   :header-rows: 1

   * - hold, worst SRAM input
     - signoff-6 (eco-2)
     - signoff-8 (route-22)
   * - fast corner (ns)
     - 0.031, W0 ``A_DIN[58]``
     - 0.080, W2 ``A_DIN[0]``
   * - slow corner (ns)
     - 0.088
     - 0.269, W2 ``A_DIN[0]``
   * - whole block, fast corner (ns)
     - 0.027
     - 0.080

The rtl check, which had failed on route-13 with 81 registers after the tree's timing
repair (the layout passed equiv), passed on route-22 with 4,857 of 4,857 registers proved. The
cause of route-13's failure was not found, so it stays listed in the README as a weakness and
not as fixed.
