Decap cells and M1.b
====================

Release 1.0 filled its rows with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, because an earlier
layout whose fill step, after detailed routing, also used ``sg13g2_decap_4`` and ``sg13g2_decap_8``
broke the Metal1 spacing rule M1.b. That layout and its markers were not kept, so the fault was
traced again on route-23's routed database (``5_2_route.odb``, before fill).

Trace
-----

The routed database was filled the old way, ``filler_placement`` with both decap cells and both
fill cells, streamed to GDS as the flow streams it, and run through the kit's KLayout deck with
its Metal1 rules only (``run_drc.py --table=metal1``). A copy with one stray Metal1 box in a clip
gave 4 M1.b markers, so the deck, the top cell and the options catch the rule.

.. list-table::
   :header-rows: 1

   * - layout
     - decap cells
     - M1.a
     - M1.b
     - M1.e to M1.i
   * - route-23, plain fill (released)
     - 0
     - 0
     - 0
     - 0
   * - route-23, decap and fill placed after routing
     - 60,014 (49,314 ``decap_8``, 10,700 ``decap_4``)
     - 0
     - 0
     - 0

The fault does not reproduce on this layout. None of the router's 183,523 Metal1 shapes (via pads
and wires, rails left out) lies inside a decap outline, and every Metal1 finger of a decap cell is
at least 0.13 um inside its own cell edge. The closest approaches between a decap cell's Metal1
and other Metal1 are 0.180 um and 0.185 um, against a rule of 0.18 um. Both are a neighbour's own
shape beside the supply rail that it shares with the decap cell:

- ``sg13g2_nor2b_2`` (``_093235_``, mirrored) against the VSS rail of ``sg13g2_decap_4``
  ``FILLER_186_3903``, at (1,883.62, 714.02) um;
- ``sg13g2_a21o_1`` (``_142645_``, mirrored) at 0.185 um from the rail of ``sg13g2_decap_8``
  ``FILLER_200_1997``, at (970.20, 766.94) um.

These spacings come from the kit's cells and not from the decap cells. No cell of the library
has Metal1 within 0.09 um of its edge, so no pair of neighbours can break M1.b across a cell
boundary, and no spacer or pair restriction was needed. The cause of the earlier fault stays
unknown.

Placement rule
--------------

``flow/decap.tcl`` runs before detailed routing (``PRE_DETAIL_ROUTE_TCL``), so that the router and
antenna repair see the decap cells:

1. ``filler_placement`` with both decap cells and both fill cells, and the fill taken out again,
   because ``sg13g2_decap_8`` is seven sites wide and decap cells alone leave gaps that the placer
   refuses (DPL-0002). The fill step after routing fills the same 1 to 3 site gaps;
2. no decap cell within eight rows (30.24 um) of an SRAM, where antenna repair puts its diodes;
3. the decap cells fixed (FIRM), so that the legalizer inside antenna repair never moves them
   under the routing (DPL-0037 when they were only placed);
4. ``global_connect``, then ``check_placement``, which reloads the rows. Without it, a later
   ``filler_placement`` in the same session fills over the decap cells (DPL-0005), as the ECO
   would.

The ECO removes every fill and decap cell with ``remove_fillers``, edits and legalizes, and places
the decap cells again before its own detailed routing.

A trial on route-23's global-route database forced antenna repair to insert 1,367 diodes:

.. list-table::
   :header-rows: 1

   * - decap cells
     - diodes without a legal site
   * - none
     - 0
   * - placed, not fixed
     - 33, run stopped (DPL-0036)
   * - fixed, no keep-out
     - 8, run stopped
   * - fixed, four rows kept out
     - 0 in one trial, 2 in another
   * - fixed, eight rows kept out
     - 0

On route-23's global-route database the hook placed 56,404 decap cells (46,095 ``sg13g2_decap_8``
and 10,309 ``sg13g2_decap_4``), 660,262 um2, 83.8% of the free row area of 787,716 um2. The first
pass of the detailed router found 12,338 violations with them, against 12,342 without, so they do
not change the router's work. On route-25's own layout the hook placed 64,042 decap cells,
756,971 um2, 84.3% of the free row area of 897,638 um2 (``FLW-0901`` in the detailed-route log).

Proof
-----

Route-23's global-route database was routed again with the hook in place, with the flow's
detailed-route settings at four threads, two rounds of antenna repair, plain fill in a new
session, and the same GDS stream. The kit's Metal1 rules found no marker (``run_drc.py
--table=metal1``, 385 s: "No DRC violations detected in the layout").
