Runs
====

Flow runs of ``sws``. Setup is at the slow corner and hold at the fast corner. Placement runs
use ideal clocks, tree runs the built tree, and both placement parasitics. Route runs give the
flow's own figures after extraction, and sign-off runs those of ``signoff run`` (extracted at
maximum and minimum RC, worst over both modes). Overflow is the global placer's final overflow
up to placement and the global router's after it. DRC counts the router's markers on route runs
and the kit's deck on sign-off runs. Cell area leaves out SRAMs and fill.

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

.. image:: route.png

``route.png`` is the routed layout of route-1, written by ``flow/route_image.tcl`` and reduced to
64 colours. ``place.png`` is the placement of place-7.
