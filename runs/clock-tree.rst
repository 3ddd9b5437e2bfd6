Clock tree of the placed design
===============================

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
----------------------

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
-------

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
--------------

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

Open
----

- Insertion at the slow corner misses the limit of 2.7 ns by about 0.1 ns with the trunk. Two
  remedies are not tried: cloning the gates of the wide strip domains, and building the trees
  below the gates with fewer, wider levels.
- The balancing is judged on placement parasitics only, and each balancing chain is placed on
  one spot for detailed placement to spread.
- Clock gates are clocked about 1.4 ns ahead of their registers, which costs the hold-enable
  paths into the gates' enables that much setup.
