Route-25
========

Route-25 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit
ec58197 with an empty build folder, the first run of the flow with the clock tree built from the
sinks (``runs/clock-tree.rst``), shared tie cells (``runs/cell-breakdown.rst``) and decap cells
placed before detailed routing (``runs/decap.rst``). It was started as the release run of 1.1.
The figures below are those of its base layout, before the ECO. The run stopped in the ECO's
second round, so it has no views and no sign-off verdict.

The synthesized netlist, ``2_floorplan.odb`` and the pin placement file are the same as
route-23's byte for byte, so the pins and the macro placement of release 1.0.1 stand, and the
placement summary equals grt-24's (49,871 placed cells after detailed placement). The tree step
gave cts-9's insertion and skew to the last digit.

.. list-table::
   :header-rows: 1

   * - figure
     - route-23 (release 1.0.1)
     - route-25, base layout
   * - placed cells
     - 59,683
     - 53,436
   * - cell area (um2)
     - 890,128
     - 780,212
   * - setup WNS after repair at global route (ns)
     - -0.245
     - -0.200
   * - global-route overflow
     - 0
     - 0
   * - detailed-route markers after 20 passes
     - 0
     - 10, then 11 after antenna repair
   * - setup at slow, hold at fast, final report (ns)
     - 0.100, 0.080 (after the ECO)
     - 0.193, 0.074
   * - clock insertion at slow, skew (ns)
     - 2.103 to 2.499, 0.395
     - 1.945 to 2.304, 0.359
   * - clock insertion at fast, skew (ns)
     - 0.956 to 1.168, 0.213
     - 0.857 to 1.036, 0.179
   * - clock network power, ``scripts/clock_power.tcl`` (mW)
     - 29.57
     - 8.31
   * - decap cells
     - 0
     - 64,042, 756,971 um2, 84.3% of the free row area

Insertion and skew are ``make check-clock-tree`` on the base ``6_final.odb`` with the flow's
final extraction at each corner and the 5% late derate; both corners pass. The clock power is
read on the base layout with the typical extraction of the ECO's first round and the workload
activity of signoff-9, which names the same logic and gates. Sign-off's own figure comes from
a run on the final netlist's workload.

.. image:: route-25.png

Router markers
--------------

Every marker lies over W1 (x 1,119.36 to 1,903.84 um, y 963.90 to 1,082.68 um), between x 1,281
and 1,339 um, on nets that cross the SRAM upright from the input-bank and ring strip north of it
to the band below::

    violation type: Short
        srcs: net:_000267_ net:_000269_
        bbox = (1293.4000, 966.4400) - (1293.4600, 1016.3800) on Layer TopMetal1
    violation type: Short
        srcs: net:VSS net:net9747
        bbox = (1289.1800, 1012.0550) - (1289.3800, 1015.2850) on Layer Metal4
    violation type: Short
        srcs: net:u_ring.shift_register\[10\] net:VDD
        bbox = (1338.6200, 1072.1150) - (1338.8200, 1082.6800) on Layer Metal4
    violation type: Metal Spacing
        srcs: net:settings_snapshot\[8\] net:u_ring.loaded
        bbox = (1288.2000, 1034.0600) - (1288.4600, 1039.0600) on Layer TopMetal1

Over an SRAM, Metal4 carries the macro's upright supply pins and TopMetal1 the block's supply
straps, so the upright tracks there are few, and the global router, which found no overflow,
counts more of them than the detailed router can use. Route-23 crossed the same SRAM cleanly. Not yet tried: a lower
global-route capacity on Metal4 and TopMetal1 over the SRAMs, so that these nets cross in the
channel between the north rows.

ECO
---

Round 1 read sign-off's extraction of the base layout (setup 0.193 ns, hold 0.074 ns, six slew
and one capacitance miss against the flow's 1.0 ns target, none against the kit's limits), added
seven cells and rerouted ten nets. Its detailed router cleared all but one marker in 20 passes::

    violation type: Short
        srcs: net:settings_snapshot\[6\] net:u_ring.loaded
        bbox = (1281.2600, 966.4400) - (1281.3600, 1039.0600) on Layer TopMetal1

and its layout missed setup: -0.08 ns in the flow's report, -0.327 ns (two endpoints) in sign-off's
extraction read by round 2. The worst path is W0's read, from ``A_DOUT[0]`` (5.45 ns at slow)
through the round's new ``eco_wire_buffer_013393`` (``sg13g2_buf_4``), put at the pin for its
capacitance, into the older wire buffer ``wire13391`` (``sg13g2_buf_1``, 0.29 ns of slew) and on
to ``u_bank_w0.read_data[0]``. Round 2 then stopped in setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout13390/X' and net
    'net13380' at grid (1746000, 666000): found route to 1 pins, expected 4

so ``make signoff`` ended there (exit 2, 3 h 12 min after its start). The same error stopped a
round of eco-2 (``flow/eco.tcl``), where a net's guides formed no tree after incremental routing.

For the next run: the ECO can take the wires of the nets named in its source's router report
off and reroute them with its own edits; the SRAM output buffer can replace the wire buffer
behind it rather than drive it; and repair in later rounds needs guides that form a tree, or a
repair without rebuffering on such nets.

A second reading of round 1's database, with OpenROAD's timer on sign-off's extraction of it
(the parasitics of round 2), corrects the path above. The worst path, -0.327 ns, is the hold
enable from ``u_sequencer.hold`` to the gate of ``u_corr_feed.u_peak.u_gate_capture``: round 1's
``repair_design`` put three ``sg13g2_buf_1`` (``fanout13390``, ``fanout13389``,
``fanout13388``) on the net of ``wire9750``, whose 21 loads against the library's fanout limit
of 8 are four clock-gate enables, one ``and3`` and 16 antenna diodes. ``fanout13390`` drives
0.144 pF with 0.911 ns of slew. On the base layout the same path had 1.159 ns of slack. W0's read
path is the second endpoint, -0.144 ns: ``repair_design`` put ``wire13391``
(``sg13g2_buf_1``) on ``A_DOUT[0]``'s net, and the wire-buffer step, which read the pin's net
with its extracted wire still in place, added ``eco_wire_buffer_013393`` at the pin in front of
it. Nets made in the ECO's session carry no parasitics (EST-0027), so neither edit showed in its
own estimate (0.028 ns before routing). The ECO was changed after this run (eco-9).

Stage times
-----------

Eight threads, with other runs on the machine for part of the time: synthesis to detailed
placement 24 min, the tree 11 min, global route 25 min, detailed route with antenna repair
70 min, the final report 9 min.

Not run on route-25: the views, sign-off and the own checks other than ``make check-clock-tree``,
among them the critical-path check of the hold-enable, twiddle and reference-sample paths. The
flow's report of ECO round 1 puts the ``clk`` pin of ``u_corr_feed.u_gate_control`` at 1.00 ns
and the ``u_sequencer.hold`` register at 2.08 ns, so the hold-enable paths into the gate enables
start about 1.1 ns late against their gates' clocks, as in release 1.0 (1.4 ns there).
