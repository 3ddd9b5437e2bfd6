Placed cells of eco-2 by origin
===============================

The size estimate of the requirements, about 33,000 placed cells, was made before the design, and
the routed layout after its ECO (eco-2, signed off as signoff-6) holds 58,105. To see where the
cells come from, ``scripts/cell_breakdown.tcl`` sorts every placed cell of eco-2's
``6_final.odb`` into one category and checks that the categories add up to the total that sign-off
reports as ``placed_cells`` (no fill, decap or tap cells, no SRAMs)::

    make cell-breakdown BREAKDOWN_DB=<work>/results/ihp-sg13g2/sws/eco/6_final.odb

.. code-block:: text

    category                                cells   area (um2)
    logic cells from synthesis              39357     366673.9
    flops (scan flops)                       4807     305447.0
    tie cells on flop RESET_B                4374      31744.7
    other tie cells                          1240       8999.4
    hold delay cells                         1786      29164.7
    repair buffers and inverters             4332      43687.1
    clock tree buffers and inverters         2079      83246.5
    clock gates                                57       1758.2
    antenna diodes                             73        397.4
    sum of the categories                   58105     871118.8
    placed cells (no fill, decap or tap)    58105     871118.8
    SRAMs (not placed cells)                    6     559083.2
    reset ties: 4374 serve 4374 flops (4374 with 1 flops each)
    shared by up to 8 flops within squares of 40 um: 904 reset ties, 3470 fewer cells, 25183.9 um2 less
    PASS every placed cell is in one category

The total and the area agree with signoff-6 (58,105 placed cells, 871,119 um2). The logic count
equals the logic cells of the synthesized netlist ``1_2_yosys.v`` of the same build, counted
without its buffers, flops, clock gates, ties and delay cells, so no logic cell was added or lost
after synthesis.

The categories are assigned in this order: antenna cells by their LEF class, flops
(``sg13g2_sdfrbpq``) and clock gates (``sg13g2_slgcp``) by cell, a ``sg13g2_tiehi`` whose output
drives only RESET_B pins of flops as a reset tie, every other tie cell, ``sg13g2_dlygate*`` as hold
cells, then buffers and inverters by name prefix. The clock prefixes found in eco-2 are ``clk_``
(the designed trunk and its balance chains), ``clkbuf_`` and ``clkload`` (the tree builder) and
``eco_fanout_buffer_`` (the ECO's clock fanout split). The repair prefixes are ``fanout``,
``rebuffer``, ``wire``, ``input``, ``output``, ``load_slew``, ``max_cap`` and ``eco_wire_buffer_``.
A cell that the flow added under any other name is left unclassified, and the script then fails.

Every reset tie drives exactly one flop, because the flow's tie repair in the floorplan step places
one tie cell for every pin. The remaining 433 of the 4,807 flops are control registers on a reset
net. The other tie cells hold SRAM inputs (390 high on A_BM and A_DLY, 846 low on the BIST inputs),
the data pins of the two reset synchronizers' first stages high and ``m_axis_tdata[63:62]`` low. The
last line counts the ties that would remain if one tie served up to eight tied flops (the library's
fanout limit) in each 40 um square of the placement.

``make cell-breakdown-selftest`` runs the script with ``load_slew`` and ``max_cap`` left out of
the repair prefixes. It fails as it should, with 73 cells unclassified ("FAIL the categories
hold 58032 of 58105 placed cells"). The breakdown is a record and is not one of the checks of
``make signoff``.

Route-20
--------

The released layout, route-20's final database, sorted by the same command. It carries about
1,700 more repair buffers than eco-2, most of them from the flow's transition target of 1.0 ns
(``runs/closure.rst``), and 122 fewer hold cells.

.. code-block:: text

    category                                cells   area (um2)
    logic cells from synthesis              39357     365699.6
    flops (scan flops)                       4807     306067.5
    tie cells on flop RESET_B                4374      31744.7
    other tie cells                          1240       8999.4
    hold delay cells                         1664      27172.5
    repair buffers and inverters             6019      65167.8
    clock tree buffers and inverters         2123      83290.0
    clock gates                                57       1758.2
    antenna diodes                             42        228.6
    sum of the categories                   59683     890128.3
    placed cells (no fill, decap or tap)    59683     890128.3
    SRAMs (not placed cells)                    6     559083.2
    reset ties: 4374 serve 4374 flops (4374 with 1 flops each)
    shared by up to 8 flops within squares of 40 um: 906 reset ties, 3468 fewer cells, 25169.4 um2 less
    PASS every placed cell is in one category

Route-25
--------

Release 1.1's flow shares tie cells by distance once the loads are placed (``flow/share_ties.tcl``,
the hook after global placement) and builds the clock tree from the sinks
(``runs/clock-tree.rst``). The table sets route-25's base layout, before its ECO, beside route-20's
final layout, which route-23 reproduced.

.. list-table::
   :header-rows: 1

   * - category
     - route-20 cells
     - route-25 cells
     - route-20 area (um2)
     - route-25 area (um2)
   * - logic cells from synthesis
     - 39,357
     - 39,357
     - 365,699.6
     - 365,603.4
   * - flops (scan flops)
     - 4,807
     - 4,807
     - 306,067.5
     - 306,080.2
   * - tie cells on flop RESET_B
     - 4,374
     - 586
     - 31,744.7
     - 4,253.0
   * - other tie cells
     - 1,240
     - 223
     - 8,999.4
     - 1,618.4
   * - hold delay cells
     - 1,664
     - 1,311
     - 27,172.5
     - 21,408.1
   * - repair buffers and inverters
     - 6,019
     - 6,047
     - 65,167.8
     - 64,420.3
   * - clock tree buffers and inverters
     - 2,123
     - 1,008
     - 83,290.0
     - 14,852.7
   * - clock gates
     - 57
     - 57
     - 1,758.2
     - 1,758.2
   * - antenna diodes
     - 42
     - 40
     - 228.6
     - 217.7
   * - placed cells
     - 59,683
     - 53,436
     - 890,128.3
     - 780,212.0

.. code-block:: text

    reset ties: 586 serve 4054 flops (18 with 1, 17 with 2, 22 with 3, 21 with 4, 33 with 5,
      33 with 6, 47 with 7, 395 with 8 flops each)
    the same flops in fixed squares of 40 um, up to 8 a tie: 862 reset ties
    PASS every placed cell is in one category

The tie hook groups, for each tie master, the loads that have a tie of their own: the leftmost
free load opens a group, which takes the nearest free loads to its right that keep all of it
within a 40 um square, up to eight, the library's fanout limit. One tie stays for each group,
moved to the nearest row site to the group's centroid, since the centroid of pins on an SRAM edge
lies on the macro. The 4,766 ``sg13g2_tiehi`` loads and 846 ``sg13g2_tielo`` loads went to 699
and 108 ties, and the two ties on the output ports stay as they were (``FLW-0960`` in the global
placement log). Shared ties that also drive SRAM pins count as other tie cells, so the reset ties
serve 4,054 of the 4,374 tied flops. A tie moves by a few microns in legalization, so a group
spans up to 56.5 um after detailed placement.

Release 1.1's final layout (eco-9, ``make cell-breakdown`` on its ECO database) has one cell more
than route-25's base layout, the ECO's buffer at W0's ``A_DOUT[0]``: 6,048 repair buffers and
inverters (64,434.8 um2) and 53,437 placed cells with 780,226.5 um2 of cell area. Every other row
is as in the table.

The hold cells fell from 1,664 to 1,311 with the new tree. Which hold paths gained was not traced.
The repair buffers are as many
as before, about 1,700 of them from the flow's 1.0 ns transition target (``runs/closure.rst``),
which stays.
