signoff-10: sign-off of eco-9, release 1.1's layout
=====================================================

Run: ``signoff run signoff/sws.toml -D work=build/flow -j 6 --record --out build/signoff/sws`` on
eco-9's build folder (route-25's base layout with the ECO of ad0a9f2, and the views of
``make views-commit``), then ``make -k signoff-checks`` (the own checks and their self-tests, and
the views check). The sign-off ran beside the release run route-26 on the same machine.

.. code-block:: text

    PASS  rebuilt      5 of 5 items passed
    PASS  lock         3 of 3 items passed
    PASS  electrical   19 of 19 items passed
            note: antenna diodes count as capacitance, and not as fanout
    PASS  slack        39 of 39 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    figures: ... placed_cells=53437 cell_area_um2=7.8023e+05 wire_length_um=2.7986e+06
      power_mw=43.97 setup_slack_ns=0.19267 hold_slack_ns=0.074014 ...
    SIGNOFF PASS sws: 30 passed; not applicable: frozen, levels, faults, record

Figures from ``report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-10
     - signoff-8 (release 1.0)
   * - placed cells, cell area
     - 53,437, 780,226 um2
     - 59,683, 890,128 um2
   * - wire length, vias
     - 2,798,596 um, 353,798
     - 2,903,444 um, 367,011
   * - workload power, clock network
     - 43.97 mW, 8.39 mW
     - 66.43 mW, 30.49 mW
   * - sequential, combinational, SRAMs, leakage
     - 18.29, 8.91, 8.38, 0.058 mW
     - 18.57, 8.98, 8.39, 0.015 mW
   * - setup, slow, ``func`` and ``shift``
     - 0.193 ns (W1 ``A_DOUT[38]`` to ``read_data[38]``), 5.518 ns
     - 0.100 ns, 5.314 ns
   * - hold, slow and fast
     - 0.229 ns, 0.074 ns (W2 ``A_DIN[2]``)
     - 0.269 ns, 0.080 ns
   * - IR drop, VDD and VSS
     - 0.075%, 0.046%
     - 0.064%, 0.069%
   * - worst ``A_DOUT`` load at slow
     - 54.73 fF (W1 ``A_DOUT[26]``)
     - 58.51 fF
   * - timed endpoints, excepted endpoints
     - 21,258, 978
     - 21,260, 982
   * - router and DRC markers
     - 0, 0
     - 0, 0

The fanout check reads 5 loads at ``wire9750/X``, the hold-enable net on which route-25's ECO
counted 21 (antenna diodes included). The three surviving mutants over all modules and two in
control logic are those of release 1.0.1.

Own checks (``make -k signoff-checks``): scan shift passes through nine chains (590, seven of 592,
73); the four-state check passes; the clock tree passes at both corners (1.945 to 2.304 ns, skew
0.359 ns, at slow; 0.857 to 1.036 ns, skew 0.179 ns, at fast); the critical paths pass at both
corners in both modes (``func``: hold enable 1.159 ns setup at slow and 0.592 ns hold at fast,
twiddle 3.029 and 0.300 ns, reference sample 5.259 and 0.161 ns); each self-test fails as it
should on its bad input. ``make check-views`` passes (``PASS views: 0 failures``): the LEF
against the database, and every Liberty arc within 5.3 ps of the block's derated timing.

Release-3: ``signoff run signoff/sws.toml -D work=build/flow -j 6 --release --out
build/signoff/release`` on the same build, with signoff-10's ``runs/signoff.csv``, ended with
``SIGNOFF PASS sws: 31 passed; not applicable: frozen, levels, faults`` (the record check among
them, 24 of 24 items). It was run ahead of the release run as a trial of the release bars on this
layout; the release's own ``--release`` run is on route-26's build.
