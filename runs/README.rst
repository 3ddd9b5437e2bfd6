Runs
====

Flow runs of ``sws`` through placement. Timing is at the slow corner (setup) and the fast corner
(hold), with ideal clocks and placement parasitics. Overflow is the global placer's final
overflow. No run has been routed yet, so no DRC count exists.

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

.. image:: place.png
