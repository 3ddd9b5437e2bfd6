Synthesis count and the lane count
==================================

The first full synthesis of the RTL ran ORFS's synthesis step (``flow/config.mk``: slang front end,
``ABC_AREA = 1``, ``SYNTH_ARGS = -noabc``) at two lane counts, in a separate work folder with four
threads. ``synth_stat.txt`` gave:

.. list-table::
   :header-rows: 1

   * - CORR_LANES
     - cells
     - ABC buffers
     - cells without buffers
     - flops
     - area with buffers (um2)
   * - 4
     - 101,919
     - 51,878
     - 50,041
     - 5,254
     - 1,963,937
   * - 2
     - 89,632
     - 45,599
     - 44,033
     - 4,733
     - 1,805,313

The floorplan step removes the ABC buffers (``REMOVE_ABC_BUFFERS = 1``). Two lanes take about
6,000 cells fewer than four, so a lane is about 3,000 cells. At two lanes the placed design has
52,578 cells (run place-7), so even the smallest lane count leaves the placed count well above
the planned 33,000, and two lanes is the value nearest it. ``CORR_LANES`` was set to 2.

The row limit at two lanes is 14,300 + 28,800 / 2 = 28,700 cycles, and the testbench's workload
run measures 28,169.

The four-lane count was not placed, so its placed figure is not known.
