route-26: the release run of release 1.1
=========================================

Run: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout of ad0a9f2 with an
empty build folder (a link to a new folder), started at 04:36 and ended at 08:17 with exit
0 (3 h 41 min). Its sign-off is signoff-11, and ``signoff run signoff/sws.toml --release`` on its
build is release-4. Two other runs shared the machine for part of the time: signoff-10 and
release-3 on eco-9's build, and a CI run of ad0a9f2.

Reproduction
------------

The base layout equals route-25's byte for byte: the synthesized netlist (``1_2_yosys.v``), the
floorplan database, the final DEF and netlist of the flow variant ``base``. The detailed router
reported the same counts pass by pass (11,276 markers after the first pass, 10 at the end, 11
after antenna repair). The ECO's first round read the same 11 markers and made the same changes as
in eco-9::

    eco source markers: 11 in .../base/5_route_drc.rpt
    eco before: setup_wns_ns 0.193 setup_tns_ns 0.000 setup_endpoints 0 hold_wns_ns 0.074
      hold_endpoints 0 slew_violations 6 capacitance_violations 1 clock_pins_over_slew 0
    eco changes: cells_added 1 cells_resized 0 cells_moved 0 clock_buffers 0 fanout_buffers 0
      wire_buffers 1 upsized_drivers 0 marker_nets 7 nets_rerouted 9

Round 2 read no marker and sign-off's extraction with setup 0.193 ns and hold 0.074 ns, and
converged, so the final layout is round 1's, as in eco-9. Its final DEF, netlist and database
(``6_final.def``, ``6_final.v``, ``6_1_fill.odb`` of ``eco1``) equal eco-9's byte for byte.

Stage times
-----------

Eight threads: synthesis 3 min, floorplan 2 min, placement 21 min, the tree 14 min, global and
detailed routing with antenna repair 91 min, the final report and GDS 8 min, the ECO's two
rounds with its final report, GDS and picture 39 min, the views and sign-off 51 min, the own
checks 14 min.

Sign-off and own checks
-----------------------

Signoff-11, the sign-off of ``make signoff`` with ``--record``::

    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sws: 30 passed; not applicable: frozen, levels, faults, record

Every figure of its ``report.json`` (109) equals signoff-10's but the bench's simulation time, and
the ``runs/signoff.csv`` it wrote equals signoff-10's. The views it built equal the committed
ones (rebuilt, 5 of 5). Every own check passed, each self-test failing on its bad input as it
should: scan shift through nine chains, four-state, the clock tree at both corners (1.945 to
2.304 ns and 0.857 to 1.036 ns), the critical paths at both corners in both modes, and the views
(``PASS views: 0 failures``).

Release-4, ``signoff run signoff/sws.toml -D work=build/flow -j 8 --release --out
build/signoff/release`` on route-26's build after signoff-11 had renewed ``runs/signoff.csv``::

    PASS  record       24 of 24 items passed
    SIGNOFF PASS sws: 31 passed; not applicable: frozen, levels, faults

