route-30: the views' output transition limit, and sign-off at both grades
=========================================================================

Run: ``make eco NUM_CORES=8`` on a clean checkout of 9c3e2d9 with an empty build folder
(synthesis to the ECO), then, after the ECO change below (f8720e8), ``make eco NUM_CORES=8``
again, which reran the ECO stage only, since no earlier stage's inputs changed. The views,
sign-off and the own checks followed in the same build folder, as ``make signoff`` runs them:
``make -j 8 views``, ``make views-commit``, ``signoff run signoff/sws_150.toml -j 8 --record``
(signoff-13) and ``signoff run signoff/sws.toml -j 8 --record`` (signoff-14), side by side, and
``make -k signoff-checks``. The flow inputs before the ECO equal route-29's, whose build folder
was lost, so route-30 is route-29 carried to the end. ``make signoff`` itself, which starts
with ``make clean``, was not run from the clean checkout in one piece.

The views' stop
---------------

On 9c3e2d9 ``make signoff`` stopped in ``make views``::

    liberty_view.py: scan_out[3] is over 1.0 ns at the smallest load
    make: *** [flow/views.mk:111: build/views-base/sws_func_slow_1p08V_125C.lib] Error 1

(here on the base layout, in a views folder of its own). The Liberty view holds every output to
the block's own transition limit, the flow's 1.0 ns. With every pin at release 1.1's position
from ``flow/pins.tcl``, chain 3 ends far from its pin: the port buffer ``output5844``
(``sg13g2_buf_1``) stands at (1,704, 320) um and the pin at (1,108, 0) um, and its net has
0.174 pF of wire. On sign-off's extraction at slow the port read 1.16 ns with the flow's
0.010 pF load and 1.106 ns at the view's smallest load of 0.001 pF; shift mode read the same.
No other output was over 0.8 ns at that load.

The ECO knew the miss (``eco before: ... slew_violations 7``, ``scan_out[3]`` 1.16 ns among
them), but from its convergence test on it judged slew by the kit's 2.51 ns only, and its
two-pin mend passes over a net whose load is a port. ``flow/eco.tcl`` now holds the output
ports to the flow's limit: it finds them from the timer's own slew checks at slow (a check line
that it cannot read stops the round), gives the port's driver the next larger cell of its
footprint until the port meets the limit, and counts such ports in its convergence test.

ECO rounds
----------

.. code-block:: text

    round 1 on base: eco kit limits: slew_violations 0 clock_nets_over_fanout 1 outputs_over_slew 1 (limit 1.0 ns)
                     eco output scan_out[3]: output5844 now sg13g2_buf_2
                     eco changes: cells_added 7 cells_resized 1 clock_buffers 6 fanout_buffers 1 upsized_drivers 1 nets_rerouted 12
    round 2 on eco1: outputs_over_slew 0, clock_pins_over_slew 6; clock_buffers 3, nets_rerouted 4
    round 3 on eco2: outputs_over_slew 0, clock_pins_over_slew 3; three more clock buffers
    eco final layout: eco3

Each round ended detailed routing with no marker (its ``6_eco_route_drc.rpt`` is empty). Round 3 is the last that ``ECO_ROUNDS = 3``
allows, so no round read eco3 back; sign-off's clock checks on it pass (worst clock pin
104.5 ps at typical, against 150 ps). At the views' smallest load ``scan_out[3]`` now reads
0.582 ns at slow (``scripts/port_timing.tcl`` for the views). The flow's final report on the ECO's layout reads setup 0.051 ns at slow and
hold 0.077 ns at fast at 6.66 ns (base layout: 0.061 and 0.078 ns).

Views
-----

``make -j 8 views`` then wrote all four Liberty views (162 pins, 310 arcs each): output
capacitance limits 0.107 to 0.300 pF at slow and 0.300 pF on every output at fast, leakage
68.38 and 68.26 uW at slow (``func``, ``shift``) and 204.36 and 204.32 uW at fast. ``make
views-commit`` copied them, the LEF and the four hand-off SDCs into ``views/``; the pin table
``doc/pins.rst`` came out unchanged. The LEF differs from release 1.1's only in antenna areas.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS sws_150: 30 passed; not applicable: frozen, levels, faults, record   (signoff-13)
    SIGNOFF PASS sws: 30 passed; not applicable: frozen, levels, faults, record       (signoff-14)

``record`` is not applicable in a run with ``--record``, which wrote each grade's row of
``runs/signoff.csv`` (22 figures each). Afterwards ``signoff run ... --only
parasitics,slack,power,record`` for each grade, without ``--record``, passed ``record`` (5 of 5
items) against those rows. The figures:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-13, 6.66 ns
     - signoff-14, 6.99 ns
   * - setup, ``func``, slow / typical / fast
     - 0.051 / 1.332 / 1.921 ns
     - 0.381 / 1.662 / 2.251 ns
   * - setup, ``shift``, slow
     - 5.142 ns
     - 5.472 ns
   * - hold, slow / typical / fast, both modes
     - 0.252 / 0.145 / 0.077 ns
     - 0.252 / 0.145 / 0.077 ns
   * - workload power at typical, clock network
     - 46.60 mW, 9.09 mW
     - 44.41 mW, 8.66 mW
   * - sequential, combinational, SRAMs, leakage
     - 19.88, 8.88, 8.75, 0.060 mW
     - 18.94, 8.47, 8.34, 0.060 mW
   * - static IR drop, VDD / VSS
     - 0.079% (0.945 mV at ``clk_root_25``) / 0.051% (0.617 mV)
     - 0.075% (0.901 mV at ``clk_root_25``) / 0.049% (0.588 mV)
   * - clock latency, skew (sign-off's figures)
     - 2.071 ns, 0.492 ns
     - 2.071 ns, 0.492 ns
   * - port skew of ``clk`` at slow, worst port register off the mean
     - 0.288 ns (limit 0.5)
     - 0.288 ns (limit 0.5)
   * - placed cells, cell area
     - 52,804, 780,696 um2
     - 52,804, 780,696 um2
   * - wire, vias, DRC and router markers
     - 2,898,489 um, 351,332 vias, 0, 0
     - 2,898,489 um, 351,332 vias, 0, 0
   * - bench row cycles; backpressure run, last row
     - 28,169; 29,134 cycles
     - 28,169; 34,472 cycles
   * - lines, branches, mutants
     - 98.6%, 97.5%, 90%
     - 98.6%, 97.5%, 90%

LVS, DRC (main deck, extra rules off),
antenna, routing, equivalence, the RTL match, the gate-level runs, crossings, electrical and the
rebuilt check (the committed views against the built ones) passed in both.

Own checks
----------

``make -k signoff-checks`` ended with status 0: scan shift through nine chains (597, seven of
601, 73; 4,877 flops), no unknown control output, the clock tree at both corners, the critical
paths at both periods in both modes at both corners, and ``check_views.py`` (0 failures, every
arc within 4.4 ps of the block's derated timing), with each self-test failing on its bad input.

``make check-clock-tree`` on the ECO's layout with the flow's final extraction: 1.975 to
2.491 ns at slow, mean 2.174 ns, skew 0.517 ns; 0.869 to 1.110 ns at fast, mean 0.960 ns, skew
0.241 ns. The skew at slow is within the 0.6 ns limit but over the 0.45 ns target; the latest
sinks are W1's ``access_write_data`` registers.

``make check-critical-paths`` in ``func``, setup at slow / hold at slow / setup at fast / hold
at fast:

.. list-table::
   :header-rows: 1

   * - path
     - 6.66 ns
     - 6.99 ns
   * - hold enable (64 endpoints, the 12 SRAM enables among them)
     - 1.863 / 0.994 / 4.657 / 0.363 ns
     - 2.193 / 0.994 / 4.987 / 0.363 ns
   * - twiddle (64 registers)
     - 2.752 / 0.854 / 5.029 / 0.297 ns
     - 3.082 / 0.854 / 5.359 / 0.297 ns
   * - reference sample (48 registers)
     - 4.878 / 0.460 / 5.816 / 0.133 ns
     - 5.208 / 0.460 / 6.146 / 0.133 ns

``flow/sram_pin_report.tcl`` on signoff-14's extraction, both modes: SRAM input hold 0.252 ns at
slow and 0.077 ns at fast (W3 ``A_DIN[31]``), no pin below 0; ``A_DOUT`` load at most 12.06 fF
on I0 and I1 (I1 ``A_DOUT[41]``), with the read registers beside the pins.

``scripts/clock_gating.py build/signoff/sws`` stopped: ``clock of clk reaches 4 other pins,
first ['ANTENNA_81/A', 'ANTENNA_82/A', 'ANTENNA_52/A']``. Antenna diodes on this layout's clock
nets are pins that its trace of the tree does not expect, so the share of flop clock edges that
the gates hold off was not measured on route-30.

Decap cells (``FLW-0901`` of eco3): 65,569, 776,806 um2, 86.6% of the 897,105 um2 of row area
free of placed cells. They take 0.048 mW of the 0.060 mW of leakage at typical
(``power/instances.tsv`` of signoff-14).

.. image:: route-30.png
