Routing of the clock-tree database
==================================

The first routed layout (route-1) was built on cts-2 (see the clock tree record) with the stock
ORFS steps and the settings of ``flow/config.mk``: layer adjustments of 0.65 on Metal2, 0.5 on
Metal3 and 0.15 on Metal4 to TopMetal1 (``flow/fastroute.tcl``, set just before global routing),
signal and clock routing from Metal2 to TopMetal1, antenna repair after global and after detailed
routing, and plain fill cells (``sg13g2_fill_1``, ``sg13g2_fill_2``). Timing repair at global route
was left out (``SKIP_INCREMENTAL_REPAIR = 1``), so the tree step's repair stands until extraction.
The run took 3.8 minutes of global routing and 21 minutes of detailed routing on 8 threads.

Global route
------------

Global routing ended with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          158307         86758           54.80%             0 /  0 /  0
    Metal3          292087        163319           55.91%             0 /  0 /  0
    Metal4          385759         74279           19.26%             0 /  0 /  0
    Metal5          554384         76193           13.74%             0 /  0 /  0
    TopMetal1        86573          1434            1.66%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3794450 um

Antenna repair found 181 violations, and after three rounds (203 jumpers, 101 diodes) none were
left. Setup on global-route parasitics read -0.68 ns (TNS -75.75 ns), against -0.141 ns after the
tree on placement parasitics.

Detailed route
--------------

The router reached no violation in its fifth pass (11,872, 2,469, 2,142, 32, 0). A check after
routing found 20 antenna violations, and two more repair rounds (27 diodes) each reran the router,
which ended at zero both times::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    Design area 1396754 um^2 59% utilization.

Wire length is 2.90 m (Metal2 0.67, Metal3 1.15, Metal4 0.53, Metal5 0.54 and TopMetal1 0.013 m),
with 343,793 vias and nothing on TopMetal2. ``6_final.odb`` and ``6_final.gds`` were written at
the end of the finish step.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route
     - routed, flow's extraction
   * - setup WNS, slow (ns)
     - -0.141
     - -0.68
     - -1.90
   * - setup TNS, slow (ns)
     - -0.9
     - -75.75
     - -60.68
   * - setup misses
     - 24
     -
     - 116
   * - hold misses
     - 0
     -
     - 51
   * - overflow
     -
     - 0
     -
   * - router violations
     -
     -
     - 0
   * - cells, fill excluded
     - 56,195
     -
     - 56,323
   * - cell area (um2)
     - 836,974
     -
     - 837,670

Diagnosis
---------

Setup lost 1.8 ns between the tree and the routed layout. The worst path (see the sign-off
record) ends at the I0 write register in the channel, and its last gate (``sg13g2_nor2_1``)
drives 193 fF with 2.45 ns of slew, after three ``sg13g2_buf_1`` fanout stages of up to 229 fF.
These nets run from the band through the W0/W1 gap, and the routed detour is longer than the
placement estimate. With no repair at global route, nothing resized them. The 51 hold misses sit
mostly on SRAM ``A_DIN`` pins, whose hold buffers were sized with placement parasitics and a
margin of 0.05 ns.

Repair at global route
----------------------

A second run (route-2, flow variant ``grtrepair``) repeats global routing on the same tree with
``SKIP_INCREMENTAL_REPAIR = 0``, so that ``repair_design`` and ``repair_timing`` run on
global-route parasitics. Repair found 302 failing endpoints and took 4 minutes, and global routing
took 10 minutes in all, still without overflow::

        final |  12 |  220 |  363 |  0 |  233 |  +0.3% |  -0.041 |  -5.1 |  -0.0 |  2 | u_butterfly0.first_low_carry_re\[19\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 14 hold buffers.

Detailed routing took 20 minutes, with three rounds of antenna repair, and ended with no router
violation and no antenna violation. The flow's extracted figures:

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - setup WNS at global route (ns)
     - -0.68
     - -0.27
   * - setup TNS at global route (ns)
     - -75.75
     - -1.51
   * - setup WNS, routed (ns)
     - -1.90
     - -1.46
   * - setup TNS, routed (ns)
     - -60.68
     - -31.35
   * - setup misses, routed
     - 116
     - 83
   * - hold misses, routed
     - 51
     - 32
   * - slew misses, routed
     - 32
     - 30
   * - cell area (um2)
     - 837,670
     - 842,896

Repair at global route halves the routed TNS and is now the flow's setting. It leaves a gap of
1.2 ns between global route and extraction, on the same write-data nets into the channel, so
the global-route estimate of those nets is still too short.
