Clock tree
==========

Release 1.1 builds the ``clk`` tree from its sinks. Release 1.0.1's tree spent 2,123
``sg13g2_buf_16`` and inverters (83,290 um2, route-23) on 4,666 sinks and took 30.49 mW of the
workload's 66.43 mW (signoff-8). Read by component with ``scripts/clock_power.tcl`` on route-23's
final database and sign-off's typical extraction, 22.65 mW of that was the tree builder's
``sg13g2_buf_16`` below the gates and taps, 15.62 mW of it internal power, and 5.30 mW the 220
``sg13g2_buf_16`` of the balancing chains. The builder splits two ways at every level below a
gate, so each leaf of eight sinks carries about one more buffer above it, and every buffer was
the kit's largest.

Design
------

``flow/clock_trunk.tcl`` (``PRE_CTS_TCL``) builds the tree in this order:

1. each clock gate is moved to the centre of its flops;
2. below each gate, a domain of three levels: a root buffer beside the gate, mid buffers for
   groups of up to eight leaves, and leaf buffers for groups of up to eight sinks, each at the
   centre of what it drives. Groups come from halving each set across its longer side;
3. the 286 ungated registers as five domains of up to 64 flops by place, and the SRAM clock pins
   as one domain for each quadrant, with a leaf buffer for each pin, so that every ``clk`` sink is
   the same number of stages below its gate or domain root;
4. each domain buffer at the smallest of ``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16`` whose loads
   see 0.16 ns of slew (leaves) or 0.10 ns (roots and mids) at the slow corner with placement
   estimates, upsized in passes until none changes;
5. a trunk of five ``sg13g2_buf_16`` about 450 um apart from the port to the centre of the band,
   one ``sg13g2_buf_16`` node for each quadrant, and taps of up to seven nearby gates and domain
   roots on each node;
6. a chain of ``sg13g2_buf_2`` at an entry pin (gate clock pin or domain root) whose sinks are
   more than 0.2 ns earlier than the latest entry's middle, two passes, the second with the step
   delay measured in the first.

The tree builder then takes only ``ring_clk``. No clock net has more than eight loads.

Runs
----

The first three runs build the tree on route-23's placement, grt-24 on the placement with shared
tie cells (``runs/cell-breakdown.rst``). Insertion and skew are ``flow/clock_report.tcl`` after
the tree step's repair and detailed placement, over all 4,666 ``clk`` sinks, with placement
parasitics. Power is ``make clock-power`` on the tree step's database with placement estimates
and the activity of signoff-9's workload run, at the typical corner. Route-23's own tree, read
the same way, gives 30.04 mW.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - insertion, slow (ns)
     - skew, slow (ns)
     - insertion, fast (ns)
     - skew, fast (ns)
     - balance buffers
     - clock cells
     - clock power (mW)
   * - route-23
     - release 1.0.1 tree
     - 2.290 to 2.673
     - 0.383
     - 1.119 to 1.514
     - 0.395
     - 220
     - 2,123
     - 30.04
   * - cts-7
     - domains, all buffers to 0.16 ns, balance within 0.08 ns
     - 2.442 to 2.775
     - 0.333
     - 1.216 to 1.595
     - 0.379
     - 260
     - 1,091
     - 8.75
   * - cts-8
     - quadrant nodes straight from the centre, balance within 0.15 ns
     - 2.378 to 2.787
     - 0.409
     - 1.237 to 1.628
     - 0.391
     - 239
     -
     -
   * - grt-24
     - roots and mids to 0.10 ns, balance within 0.2 ns, shared ties
     - 2.364 to 2.716
     - 0.353
     - 1.237 to 1.586
     - 0.349
     - 243
     - 1,070
     - 8.90
   * - cts-9
     - balance target held at the first pass, measured step
     - 2.189 to 2.683
     - 0.495
     - 1.148 to 1.586
     - 0.438
     - 181
     - 1,008
     - 8.66

Clock cells count buffers and inverters without the 57 gates. In cts-7 the first balancing pass
assumed 0.09 ns a stage where a ``sg13g2_buf_2`` stage took 0.11 to 0.12 ns, and the second pass
then balanced against the chains that overshot. Reading the entries of grt-24 showed the two
butterfly gates, with 483 flops each, unpadded at a middle of about 2.18 ns and 63 padded entries
later than that, up to 2.41 ns. Cts-9 holds the target of the first pass and measures the step,
which took 62 buffers and 0.1 ns of insertion off, but let the skew grow to 0.495 ns, since
entries within 0.2 ns of the target get no chain.

Route-25 carries cts-9's tree to the routed layout. ``make check-clock-tree`` on its base
``6_final.odb``, with the flow's final extraction at each corner and the 5% late derate, reads
1.945 to 2.304 ns at slow (skew 0.359 ns) and 0.857 to 1.036 ns at fast (skew 0.179 ns), against
route-22's 2.103 to 2.499 ns (0.395 ns) and 0.956 to 1.168 ns (0.213 ns). ``make clock-power`` on
the same layout with its typical extraction gives 8.31 mW (``runs/route-25.rst``).

Power of cts-9's tree by component (mW):

.. code-block:: text

    component   cells   internal       nets  sink pins    leakage      total
    trunk           9      0.191      0.267      0.000     0.0000      0.458
    taps           11      0.232      0.264      0.000     0.0000      0.496
    gates          57      0.204      0.039      0.000     0.0000      0.242
    roots          66      0.226      0.287      0.000     0.0000      0.512
    mid           105      0.785      0.940      0.000     0.0001      1.724
    leaves        617      1.351      1.617      1.572     0.0002      4.541
    balance       181      0.498      0.189      0.000     0.0000      0.687
    all          1046      3.486      3.603      1.572     0.0004      8.662 (mW)

and of route-23's tree on its final database with sign-off's typical extraction:

.. code-block:: text

    component   cells   internal       nets  sink pins    leakage      total
    trunk          13      0.275      0.401      0.000     0.0000      0.676
    taps           15      0.315      0.320      0.000     0.0000      0.635
    gates          47      0.170      0.074      0.000     0.0000      0.244
    balance       220      4.539      0.755      0.005     0.0003      5.298
    builder      1462     15.624      5.106      1.918     0.0022     22.651
    other          10      0.036      0.025      0.000     0.0000      0.060
    all          1767     20.959      6.681      1.923     0.0025     29.565 (mW)

The route-23 table was read before the script matched gate names with brackets, so ten gates of
the correlator lanes stand under other. "Sink pins" is the switching power of the flop and SRAM
clock pins, "nets" that of the wires and buffer inputs. The leaves' sink pins and nets are the
floor of any tree on these sinks. The saving is in the buffers' internal power, 17.5 mW, and in
the nets, 3.1 mW. The script's total for route-23 is within 1 mW of sign-off's 30.49 mW, which
takes each clock buffer's own toggle count from the workload, where the script gives every buffer
below a gate the gate's output activity.

On release 1.1's final layout (eco-9, one buffer more than route-25's base layout and nine nets
rerouted), with sign-off's typical extraction and signoff-10's workload activity, the script reads
8.31 mW, and sign-off's own clock figure is 8.39 mW of the workload's 43.97 mW (signoff-10),
against 30.49 of 66.43 mW in release 1.0.1::

    component   cells   internal       nets  sink pins    leakage      total
    trunk           9      0.190      0.213      0.000     0.0000      0.403
    taps           11      0.232      0.272      0.000     0.0000      0.504
    gates          57      0.203      0.038      0.000     0.0000      0.241
    roots          66      0.225      0.249      0.000     0.0000      0.474
    mid           105      0.782      0.834      0.000     0.0001      1.616
    leaves        617      1.347      1.468      1.572     0.0002      4.387
    balance       181      0.498      0.189      0.000     0.0000      0.687
    all          1046      3.476      3.263      1.572     0.0004      8.312 (mW)

``make check-clock-tree`` on the same layout reads 1.945 to 2.304 ns (skew 0.359 ns) at slow and
0.857 to 1.036 ns (skew 0.179 ns) at fast, as on route-25's base layout.

Release 1.0 tree
----------------

The tree is built by the flow's tree builder on ``3_place.odb`` with leaves of at most eight sinks
(``CTS_CLUSTER_SIZE = 8``) and root buffers every 100 um (``CTS_BUF_DISTANCE = 100``), all in
``sg13g2_buf_16``. ``flow/post_cts.tcl`` then reads the SDC again against the built tree, frees
``scan_en``, and repairs setup and hold at both corners with a hold margin of 0.05 ns. The
designed structure of the specification, section Clock tree (a placed trunk from the southwest
corner to the centre of the band, then a balanced spread to the quadrants and both SRAM rows), was
added later (section Designed trunk).

The tree builder splits ``clk`` into a tree for the clock gates and SRAM clock pins and one for
the ungated registers, and then balances the two::

    [INFO CTS-0011]  Clock net "clk" for macros has 62 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 284 sinks.
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 119 delay buffers

The balancing puts a string of eleven ``sg13g2_buf_16`` (``delaybuf_108_clk`` to
``delaybuf_118_clk``, 1.1 ns) ahead of ``clk_regs``, so the ungated registers wait for the
deepest gated branch. That branch sets the insertion delay.

Unbuffered scan enable
~~~~~~~~~~~~~~~~~~~~~~

The first tree run (cts-1) stopped repair at once::

       0* |  0 |  0 |  0 |  0 |  0 | +0.0% |  -91.939 |  -109.9 | -395021.7 | 4953 | u_bank_i1.u_gate_data.gate_cell/SCE
    [WARNING RSZ-0062] Unable to repair all setup violations.

``scan_en`` drove 4,789 pins from the port with no buffer (66 ns of slew). Placement reads the
functional SDC, in which ``scan_en`` is a constant, so ``repair_design`` never buffered it, and
the chains were stitched after that. ``flow/post_cts.tcl`` now runs ``repair_design`` once
``scan_en`` is free (849 buffers in 4 nets), and only then repairs timing. Hold repair added 825
buffers, nearly all on SRAM ``A_DIN`` and ``A_ADDR`` pins (worst -0.997 ns at
``u_bank_w1.u_sram.memory/A_DIN[15]`` before repair). No shift path between flops needed a hold
buffer.

Results
~~~~~~~

Insertion and skew are measured by ``flow/clock_report.tcl`` over all 4,666 ``clk`` sinks (the
six ``A_CLK`` pins included), one corner a session, with placement parasitics and the SDC's 5%
derates. The range is the latest arrival at each sink. ``report_clock_latency``, which sets the
early arrival against the late one, gives a wider skew.

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - setup WNS (ns)
     - hold (ns)
     - insertion, slow (ns)
     - skew, slow (ns)
     - skew, early against late (ns)
     - insertion, fast (ns)
   * - cts-1
     - buffer distance 100
     - -91.939
     -
     -
     -
     -
     -
   * - cts-2
     - buffer distance 100, ``scan_en`` buffered
     - -0.141
     - 0.050
     - 2.734 to 3.168
     - 0.434
     - 0.694
     - 1.350 to 1.667
   * - cts-3
     - buffer distance 200, trial
     - -0.16
     - 0.050
     - 2.350 to 2.923
     - 0.573
     - 0.797
     - 1.177 to 1.531

Both runs miss the insertion limit of 2.7 ns. A longer buffer distance cut 0.25 ns of insertion
but raised skew to within 27 ps of its limit of 0.6 ns, so the route runs on cts-2.

Designed trunk
~~~~~~~~~~~~~~

Reading the stock tree of cts-2 stage by stage showed where its delay goes. The first buffer
stands 600 um from the port (0.26 ns), the root is buffered every 100 to 190 um at about 0.13 ns a
stage, and below each clock gate the builder splits two ways at every level, six to eight
buffers deep, which costs 0.47 to 1.38 ns after the gate. The gates are reached between 1.65 and
2.64 ns, and eleven balancing buffers (1.2 ns) hold back the ungated registers to match them.

``flow/clock_trunk.tcl`` (``PRE_CTS_TCL``) builds that structure from the floorplan:

1. the trees below the 56 clock gates, built first, so that the depth of each gated domain is
   known;
2. a trunk of five ``sg13g2_buf_16`` about 450 um apart from the port to the centre of the band
   (0.69 ns at the slow corner);
3. a spread from the centre to a west and an east node and from each to two quadrant nodes, with
   a tap for each half of each SRAM row and one for the ungated registers of each quadrant;
4. the five deepest gated domains on the centre or side nodes, the other gates in groups of up to
   seven on ten gate taps;
5. the leaf trees below the register and SRAM taps, by the tree builder;
6. a chain of ``sg13g2_buf_16`` at each gate clock pin, register tap and ``A_CLK`` pin, so that the
   middles of all branches line up (two passes).

The builder's own run then takes only ``ring_clk``. No clock net has more than eight loads.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - insertion, slow (ns)
     - skew, slow (ns)
     - insertion, fast (ns)
     - skew, fast (ns)
   * - cts-2
     - stock
     - 2.734 to 3.168
     - 0.434
     - 1.350 to 1.667
     - 0.317
   * - cts-4
     - trunk, on the placement of cts-2
     - 2.506 to 2.819
     - 0.313
     - 1.241 to 1.468
     - 0.227
   * - route-5
     - trunk
     - 2.472 to 2.771
     - 0.299
     - 1.225 to 1.570
     - 0.345
   * - route-7
     - trunk
     - 2.477 to 2.797
     - 0.320
     - 1.237 to 1.540
     - 0.303

The trunk takes 0.35 to 0.4 ns off the insertion delay and 0.1 ns off the skew. Setup after the
tree was -0.14 ns in both cts-2 and cts-4 (cts-4 repaired hold with a margin of 0.15 ns, cts-2
with 0.05 ns, so their hold figures do not compare). It uses 24 trunk, spread and tap
buffers and 244 to 302 balancing buffers, against 119 in the stock tree. The insertion delay
still misses the limit by about 0.1 ns. Its floor is set by the trees below the gates, up to
1.4 ns after a gate reached at 0.9 to 1.5 ns. The latest branches are the W-bank and I-bank read
and data gates, whose 64 registers spread over about 900 um along a strip.

Open in release 1.0
~~~~~~~~~~~~~~~~~~~

- Insertion at the slow corner misses the limit of 2.7 ns by about 0.1 ns with the trunk. Two
  remedies are not tried: cloning the gates of the wide strip domains, and building the trees
  below the gates with fewer, wider levels.
- The balancing is judged on placement parasitics only, and each balancing chain is placed on
  one spot for detailed placement to spread.
- Clock gates are clocked about 1.4 ns ahead of their registers, which costs the hold-enable
  paths into the gates' enables that much setup.
