Runs
====

Flow runs of ``sws``. Setup is at the slow corner and hold at the fast corner. Placement runs
use ideal clocks, tree runs the built tree, and both placement parasitics. Route runs give the
flow's own figures after extraction, and sign-off runs those of ``signoff run`` (extracted at
maximum and minimum RC, worst over both modes). Overflow is the global placer's final overflow
up to placement and the global router's after it. DRC counts the router's markers on route runs
and the kit's deck on sign-off runs. Cell area leaves out SRAMs and fill. Runs up to route-26
are timed at the 143 MHz period (6.99 ns), and runs from first-150 on at the 150 MHz one (6.66 ns).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - place-1
     - detailed placement, DPL-0033
     -
     -
     -
     -
     -
     -
     - place-fence.rst
   * - place-2
     - detailed placement, DPL-0033
     -
     -
     -
     -
     -
     -
     - place-fence.rst
   * - place-3
     - detailed placement, DPL-0008
     -
     -
     -
     -
     -
     -
     - place-fence.rst
   * - place-4
     - detailed placement, range error
     -
     -
     -
     -
     -
     -
     - place-fence.rst
   * - place-5
     - 3_place
     - -2.745
     - -686.4
     - -0.291
     - 0.0993
     - not routed
     - 734,736
     - place-timing.rst
   * - place-6
     - scan stitching, FLW-0913 (stitching script broken by an edit)
     -
     -
     -
     -
     -
     -
     -
   * - place-7
     - 3_place, ``make ci`` from a clean tree
     - -0.054
     - -0.309
     - -0.289
     - 0.0998
     - not routed
     - 739,571
     - place-timing.rst
   * - cts-1
     - clock tree, repair stopped (RSZ-0062), ``scan_en`` unbuffered
     - -91.939
     - -395,021.7
     -
     -
     -
     -
     - clock-tree.rst
   * - cts-2
     - 4_cts
     - -0.141
     - -0.9
     - 0.050
     -
     - not routed
     - 836,974
     - clock-tree.rst
   * - cts-3
     - 4_cts, trial with a buffer distance of 200 um
     - -0.16
     -
     - 0.050
     -
     - not routed
     -
     - clock-tree.rst
   * - route-1
     - 6_final, GDS
     - -1.90
     - -60.68
     - -0.17 (slow)
     - 0
     - 0
     - 837,670
     - route.rst
   * - route-2
     - 6_final, GDS, repair at global route
     - -1.46
     - -31.35
     - -0.09 (slow)
     - 0
     - 0
     - 842,896
     - route.rst
   * - signoff-1
     - sign-off of route-1
     - -2.558
     - -131.4
     - -0.200 (slow), -0.127 (fast)
     -
     - 0 so far, DRC unfinished
     - 837,670
     - signoff-1.rst
   * - route-3
     - 6_final, GDS; input-bank write register, repair margins
     - -0.70
     - -1.11
     -
     - 0
     - 0
     -
     - route-3.rst
   * - signoff-2
     - sign-off of route-3
     - -0.850
     - -1.859
     - 0.042 (fast)
     -
     - 0 (main deck)
     - 880,603
     - route-3.rst
   * - route-4
     - global route, GRT-0116 (3 overflows on Metal5); peak denominator at capture
     - -0.70 (tree)
     -
     -
     - 3
     -
     -
     - rebuffer-chains.rst
   * - cts-4
     - 4_cts, designed trunk on the placement of cts-2
     - -0.14
     -
     - 0.15
     -
     - not routed
     -
     - clock-tree.rst
   * - route-5
     - 4_cts, stopped: a chain of 37 buffers
     - -0.627
     -
     -
     -
     - not routed
     -
     - rebuffer-chains.rst
   * - route-6
     - 4_cts, stopped for the next RTL change
     -
     -
     -
     -
     - not routed
     -
     - rebuffer-chains.rst
   * - route-7
     - global route, crash in remove_buffers (signal 11)
     - -0.42 (tree)
     -
     - 0.15
     -
     - not routed
     -
     - rebuffer-chains.rst
   * - route-8
     - global route, stopped for the mask change; stock tree
     - -0.269
     - -5.5
     -
     - 0
     - not routed
     -
     - rebuffer-chains.rst
   * - route-9
     - tree, stopped for the mask change
     -
     -
     -
     -
     - not routed
     -
     - rebuffer-chains.rst
   * - route-10
     - 6_final, GDS; frozen RTL, trunk
     - -0.40
     - -0.65
     -
     - 0
     - 0
     -
     - route-10.rst
   * - signoff-3
     - sign-off of route-10
     - -0.909
     - -8.94
     - 0.029 (fast)
     -
     - 0 (main deck)
     - 870,669
     - route-10.rst
   * - route-11
     - 6_final, GDS; frozen RTL, stock tree
     - -0.51
     - -1.51
     -
     - 0
     - 0
     -
     - route-10.rst
   * - signoff-4
     - sign-off of route-11
     - -1.002
     - -11.32
     - 0.034 (fast)
     -
     - 0 (main deck)
     - 866,485
     - route-10.rst
   * - route-12
     - detailed route, stopped; trunk, rebuffering at global route
     - +0.101 (global route)
     -
     - 0.150
     - 0
     -
     -
     - route-10.rst
   * - eco-1
     - ECO on route-10, one round, GDS
     - +0.08
     - 0.00
     -
     -
     - 0
     -
     - route-10.rst
   * - signoff-5
     - sign-off of eco-1
     - -0.229
     - -0.960
     - 0.036 (fast)
     -
     - 0 (main deck)
     - 871,003
     - route-10.rst
   * - eco-2
     - ECO on route-10 with the final script, GDS
     - 0.00
     - 0.00
     -
     -
     - 0
     -
     - route-10.rst
   * - signoff-6
     - sign-off of eco-2, recorded in signoff.csv
     - -0.234
     - -1.327
     - 0.027 (fast)
     -
     - 0 (main deck)
     - 871,119
     - route-10.rst
   * - ir-1
     - power and IR of eco-2, fed at the chip grid's crossings
     -
     -
     -
     -
     -
     -
     - ir-1.rst
   * - route-13
     - make signoff at f9700e0: per-corner wire estimates, 1.0 ns transition target, ECO rounds; the ECO's first round found nothing to mend
     - +0.056
     - 0.000
     - 0.077 (fast)
     - 0
     - 0
     - 902,194
     - closure.rst, correlation.rst
   * - signoff-7
     - sign-off of route-13: fails clock fanout (clk_east, clk_west at nine), the stale setup row, rtl (81 registers after setup and hold repair) and record
     - +0.056
     - 0.000
     - 0.077 (fast)
     - 
     - 0 (main deck)
     - 902,194
     - closure.rst
   * - grt-14
     - route-13's floorplan with timing-driven placement, stopped after global route
     - -0.026 (global route)
     - 
     - 
     - 0
     - 
     - 
     - closure.rst
   * - cts-5
     - route-13's placement, deep gates fed from nodes with room
     - 
     - 
     - 
     - 
     - 
     - 
     - closure.rst
   * - cts-6
     - route-13's placement, split spread, clock nets from Metal4 up, stopped after global route
     - -0.206 (global route)
     - 
     - 
     - 0
     - 
     - 
     - closure.rst
   * - route-15
     - make signoff at 4f2337e: timing-driven placement, split spread, clock nets from Metal4 up; stopped at global route, GRT-0116
     - 
     - 
     - 
     - 9 (Metal5)
     - 
     - 
     - closure.rst
   * - route-16
     - route-15 from its tree with Metal5 at full capacity; stopped in detailed route
     - -0.155 (global route)
     - 
     - 
     - 0
     - 172 after 13 passes
     - 
     - closure.rst
   * - route-17
     - make signoff at 22f9535, the settings of route-16; stopped at global route
     - 
     - 
     - 
     - 
     - 
     - 
     - closure.rst
   * - route-18
     - make signoff at 315dfe1: timing-driven placement, split spread, clock nets on every layer; stopped in detailed route
     - +0.019 (global route)
     - 
     - 
     - 0
     - 175 after 10 passes
     - 
     - closure.rst
   * - route-19
     - as route-18 with wirelength-driven placement
     - +0.056
     - 0.000
     - 0.063 (fast)
     - 0
     - 0
     - 
     - closure.rst
   * - eco-3
     - ECO on route-13 with a full global route ahead of the incremental one; stopped
     - 
     - 
     - 
     - 
     - 30 to 61 after 20 passes
     - 
     - closure.rst
   * - eco-4
     - ECO on route-13 without rebuffering, clock nets held to Metal4 and above; stopped
     - +0.021 (before routing)
     - 
     - 0.086
     - 
     - 5 after 20 passes
     - 
     - closure.rst
   * - eco-5
     - route-19's first ECO round: one SRAM output over its load limit, timing repaired to its margins; stopped
     - +0.102 (before routing)
     - 
     - 0.081
     - 
     - 27 after 20 passes
     - 
     - closure.rst
   * - route-20
     - make finish at e50c2bf (clock nets from Metal4 up, wirelength-driven placement), six threads; ECO at dd78345 ended after its first round; sign-off cut off by a machine stop
     - +0.100
     - 0.000
     - 0.058 (fast, scan enable free)
     - 0
     - 0
     - 890,128
     - closure.rst
   * - route-21
     - make signoff of route-19's settings from a clean tree; cut off by a machine stop in sign-off
     -
     -
     -
     -
     -
     -
     - closure.rst
   * - eco-8
     - route-19's ECO round against the kit's limits with timing repair only on a miss: 3 cells on 5 nets changed
     -
     -
     -
     -
     - 0 after 4 passes
     -
     - closure.rst
   * - route-22
     - release run: make signoff at 12a6022 from a clean checkout, six threads; reproduces route-20, ECO ended after its first round
     - +0.100
     - 0.000
     - 0.080 (fast)
     - 0
     - 0
     - 890,128
     - closure.rst
   * - signoff-8
     - sign-off of route-22 with --record: SIGNOFF PASS, 30 checks passed; every own check passes
     - +0.0997
     - 0.000
     - 0.080 (fast)
     -
     - 0 (main deck)
     - 890,128
     - signoff-8.rst
   * - release-1
     - signoff run --release on route-22's build: SIGNOFF PASS, 31 checks passed, record compared with runs/signoff.csv
     - +0.0997
     - 0.000
     - 0.080 (fast)
     -
     - 0 (main deck)
     - 890,128
     - signoff-8.rst
   * - views-1
     - views of release 1.0.1 on route-22's database at 2564ad4: derated Liberty tables, supply pins, limits, leakage, LEF antenna data and pin cut-outs; make check-views and its self-test pass
     -
     -
     -
     -
     -
     - 890,128
     - views-1.rst
   * - route-23
     - release run of 1.0.1: make signoff at 2564ad4 from a clean checkout, six threads; reproduces route-22 exactly (DEF, database and netlist byte for byte, GDS geometry), views rebuilt equal to the committed ones
     - +0.100
     - 0.000
     - 0.080 (fast)
     - 0
     - 0
     - 890,128
     - signoff-9.rst
   * - signoff-9
     - sign-off of route-23 with --record: SIGNOFF PASS, 30 checks passed, runs/signoff.csv unchanged; every own check passes, the views check among them
     - +0.0997
     - 0.000
     - 0.080 (fast)
     -
     - 0 (main deck)
     - 890,128
     - signoff-9.rst
   * - release-2
     - signoff run --release on route-23's build: SIGNOFF PASS, 31 checks passed, record compared with runs/signoff.csv
     - +0.0997
     - 0.000
     - 0.080 (fast)
     -
     - 0 (main deck)
     - 890,128
     - signoff-9.rst
   * - cts-7
     - clock tree from the sinks on route-23's placement: domains of root, mid and leaf buffers, balance within 0.08 ns; clock power 8.75 mW at the tree against 30.04 mW
     - +0.08
     -
     - 0.14 (fast)
     -
     -
     - 818,149
     - clock-tree.rst
   * - cts-8
     - cts-7 with the quadrant nodes fed from the centre and balance within 0.15 ns; insertion unchanged
     - +0.08
     -
     -
     -
     -
     -
     - clock-tree.rst
   * - grt-24
     - placement with shared tie cells (49,871 placed cells), tree with roots and mids held to 0.10 ns, balance within 0.2 ns; stopped after global route
     - -0.174
     - -10.0
     - 0.150 (fast)
     - 0
     -
     - 785,316 (tree)
     - clock-tree.rst, cell-breakdown.rst
   * - cts-9
     - grt-24's placement, balance target held at the first pass and measured step: 181 balance buffers, skew 0.495 ns at slow
     - +0.15
     -
     - 0.15 (fast)
     -
     -
     - 779,604
     - clock-tree.rst
   * - route-25
     - make signoff at ec58197 from a clean checkout, eight threads, started as the release run of 1.1; base layout: 53,436 placed cells, clock 1.945 to 2.304 ns at slow; the detailed router left 10 markers over W1 (11 after antenna repair), ECO round 1 one, and missed setup (-0.327 ns at a clock gate's hold enable behind three sg13g2_buf_1 of its repair_design, -0.144 ns at W0's read); round 2 stopped with RSZ-0074, so no sign-off
     - +0.193
     - 0.000
     - 0.074 (fast)
     - 0
     - 10
     - 780,212
     - route-25.rst
   * - eco-9
     - the ECO of this flow on route-25's base layout (make eco, eight threads), then make views-commit: round 1 added one SRAM output buffer and rerouted nine nets, seven of them named by the router's markers; round 2 converged; 53,437 placed cells
     - +0.193
     - 0.000
     - 0.074 (fast)
     - 0
     - 0
     - 780,226
     - eco-9.rst
   * - signoff-10
     - sign-off of eco-9 with --record, beside route-26: SIGNOFF PASS, 30 checks passed; workload power 43.97 mW, clock network 8.39 mW; every own check passes
     - +0.193
     - 0.000
     - 0.074 (fast)
     -
     - 0
     - 780,226
     - signoff-10.rst
   * - release-3
     - signoff run --release on eco-9's build, a trial ahead of the release run: SIGNOFF PASS, 31 checks passed, the record check among them
     - +0.193
     - 0.000
     - 0.074 (fast)
     -
     - 0
     - 780,226
     - signoff-10.rst
   * - route-26
     - make signoff NUM_CORES=8 SIGNOFF_ARGS=--record at ad0a9f2 from a clean checkout, the release run of 1.1: base layout equal to route-25's and final layout equal to eco-9's byte for byte; every own check passes; 3 h 41 min
     - +0.193
     - 0.000
     - 0.074 (fast)
     - 0
     - 0
     - 780,226
     - route-26.rst
   * - signoff-11
     - sign-off of route-26 with --record: SIGNOFF PASS, 30 checks passed; every figure equal to signoff-10's
     - +0.193
     - 0.000
     - 0.074 (fast)
     -
     - 0
     - 780,226
     - route-26.rst
   * - release-4
     - signoff run --release on route-26's build: SIGNOFF PASS, 31 checks passed, the record check among them
     - +0.193
     - 0.000
     - 0.074 (fast)
     -
     - 0
     - 780,226
     - route-26.rst
   * - first-150
     - release 1.1's final layout (eco-9) timed at 6.66 ns with sign-off's extraction, by class
     - -0.137
     -
     - 0.074 (fast)
     -
     - 0
     - 780,226
     - first-150.rst
   * - route-27
     - make eco at 6.66 ns, read registers beside their SRAM pins; final report of the base layout, ECO converged on eco2
     - +0.002
     - 0.000
     - 0.086 (fast)
     - 0
     - 0
     -
     - route-27.rst
   * - signoff-12
     - signoff run sws_150.toml on route-27's ECO layout: 30 passed, record failed (no sws_150 row yet)
     - +0.002
     - 0.000
     - 0.086 (fast)
     -
     - 0
     - 786,366
     - route-27.rst
   * - route-28
     - as route-27 with the butterfly's differences ahead of its input register; sign-off's extraction of the ECO layout (+0.390 at 6.99 ns); 144 pins moved
     - +0.060
     - 0.000
     - 0.066 (fast)
     - 0
     - 0
     -
     - route-28.rst
   * - route-30
     - route-28 with every pin at release 1.1's position and the ECO holding outputs to 1.0 ns; final report of the ECO layout (eco3)
     - +0.051
     - 0.000
     - 0.077 (fast)
     - 0
     - 0
     - 780,696
     - route-30.rst
   * - signoff-13
     - signoff run sws_150.toml --record on route-30: SIGNOFF PASS, 30 passed
     - +0.051
     - 0.000
     - 0.077 (fast)
     -
     - 0
     - 780,696
     - route-30.rst
   * - signoff-14
     - signoff run sws.toml --record on route-30 at 6.99 ns: SIGNOFF PASS, 30 passed
     - +0.381
     - 0.000
     - 0.077 (fast)
     -
     - 0
     - 780,696
     - route-30.rst

.. image:: route.png

``route.png`` is the routed layout of release 1.1, eco-9's final layout, written by
``flow/route_image.tcl`` and reduced to 64 colours by ImageMagick's ``convert -colors 64``.
``route-20.png`` is route-20's routed layout, which route-22 and route-23 reproduced (release 1.0
and 1.0.1), written the same way. ``place.png`` is the placement of place-7. ``route-25.png`` is
route-25's base layout before its ECO, written the same way. ``route-30.png`` is route-30's
final layout (eco3), written the same way.

``cell-breakdown.rst`` is not a flow run. It counts the placed cells of eco-2, route-20 and route-25 by
origin with ``make cell-breakdown``. ``decap.rst`` traces the M1.b fault of decap cells on route-23's
layout and records the decap hook's trials.
