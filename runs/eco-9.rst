eco-9: the ECO's rounds on route-25's base layout
==================================================

Run: ``make eco`` and then ``make views-commit``, eight threads, in a copy of route-25's build
folder, with the ECO of this commit (``flow/eco.tcl``). Every stage before the ECO is route-25's
own, since none of their inputs changed, so a clean run of this commit at eight threads builds the
same base layout and then these rounds.

What changed in the ECO, and why
--------------------------------

Route-25's ECO missed setup in its first round and stopped in its second (``route-25.rst``,
section ECO, with its second reading). Three changes follow from those report lines:

- Load and slew are mended by the ECO's own edits, not by ``repair_design``. That command also
  mends fanout, and counts antenna diodes as loads: it put three ``sg13g2_buf_1`` on the hold
  enable of four clock gates (21 loads, 16 of them diodes), and sign-off's extraction read
  -0.327 ns there. The edits are a buffer at an SRAM output within a tenth of its load limit, a
  buffer halfway along a two-pin net over the kit's slew limit, and, new here, the next larger
  cell of its footprint for the driver of several loads over that limit.
- The round reads the detailed router's report of the layout before it (``5_route_drc.rpt`` for
  the base layout, ``6_eco_route_drc.rpt`` for a round's) and takes the wires off every signal
  net that a marker names, so that the router lays them anew. A round converges only with no
  marker in that report. A report that cannot be read, a marker without a net, or a net that is
  not in the layout stops the round.
- Setup is mended by sizing and pin swaps only (``sizeup,sizedown,swap``): the flow's unbuffer,
  clone and split moves rebuild a net from its global route, and route-25's second round stopped
  there (RSZ-0074).

The marker parser was run on the base layout's report (11 markers, 7 signal nets and the two
supplies) and on two bad reports, one whose marker names an obstruction only and one whose marker
has no ``srcs`` line: it stopped on both, and on a missing file. A first start of this run
stopped when the parser took the backslashes out of bracketed names (``u_ring.shift_register\[10\]``),
which the database keeps: the names are now looked up as the report gives them, right after the
database is read.

Rounds
------

.. code-block:: text

    eco round 1 on base
    eco source markers: 11 in .../base/5_route_drc.rpt
    eco before: setup_wns_ns 0.193 setup_tns_ns 0.000 setup_endpoints 0 hold_wns_ns 0.074
      hold_endpoints 0 slew_violations 6 capacitance_violations 1 clock_pins_over_slew 0
    eco kit limits: slew_violations 0 clock_nets_over_fanout 0
    eco changes: cells_added 1 cells_resized 0 cells_moved 0 clock_buffers 0 fanout_buffers 0
      wire_buffers 1 upsized_drivers 0 marker_nets 7 nets_rerouted 9
    eco round 2 on eco1
    eco source markers: 0 in .../eco1/6_eco_route_drc.rpt
    eco before: setup_wns_ns 0.193 setup_tns_ns 0.000 setup_endpoints 0 hold_wns_ns 0.074
      hold_endpoints 0 slew_violations 6 capacitance_violations 0 clock_pins_over_slew 0
    eco converged: nothing to mend
    eco final layout: eco1

The "before" figures are read on sign-off's extraction of the layout. The six slew misses are
against the flow's own 1.0 ns target, none against the kit's limit. Round 1's one new cell is an
``sg13g2_buf_4`` at W0's ``A_DOUT[0]``, whose net sign-off read at 0.078 pF against 0.064 pF. Its
detailed router began at 61 markers with the nine rerouted nets and ended at 0 after 16 minutes,
with no antenna violation. The flow's final report of the layout reads setup 0.193 ns at slow and
hold 0.074 ns at fast, as on the base layout.
