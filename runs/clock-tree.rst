Clock tree of the placed design
===============================

The tree is built by the flow's tree builder on ``3_place.odb`` with leaves of at most eight sinks
(``CTS_CLUSTER_SIZE = 8``) and root buffers every 100 um (``CTS_BUF_DISTANCE = 100``), all in
``sg13g2_buf_16``. ``flow/post_cts.tcl`` then reads the SDC again against the built tree, frees
``scan_en``, and repairs setup and hold at both corners with a hold margin of 0.05 ns. The
designed structure of the architecture plan (a placed trunk from the southwest corner to the
centre of the band, then a balanced spread to the quadrants and both SRAM rows) is not built yet.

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

Open
----

- The designed trunk and spread are not built. Insertion at the slow corner is 3.17 ns against
  the limit of 2.7 ns, with 1.1 ns of it in balancing buffers ahead of the ungated registers.
- Clock gates are clocked about 1.4 ns ahead of their registers, which costs the hold-enable
  paths into the gates' enables that much setup.
