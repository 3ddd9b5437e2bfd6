=============
Bench results
=============

The testbench compares every result word of a row, all 64 bits of each of the 30 beats, with the
reference model's expected output for the row's case, and a run fails on any difference. Two
runs hold the throughput requirement. The workload run sends two rows with both streams free
and measures the row time against the specification's limit (section Row schedule), which is
14,300 + 28,800 / 2 = 28,700 cycles at two correlator lanes. The backpressure run ends with two
rows sent back to back under random backpressure on both streams, and prints the same counts
for them.

The figures of the results table and the failing run below come from one command at commit
e372fa7, on the frozen RTL::

    signoff run signoff/sws.toml --only lock,design,bench -j 3 --out build/signoff/bench

The bench check passes with all 12 runs. The figures are the runs' FIGURE lines, which the
command keeps in its report as ``bench_row_cycles`` and ``bench_sustained_*``, and the closing
line that every run prints.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 20 32 12 9 9 9 9

   * - run
     - rows held
     - cycles a row
     - words checked
     - input gaps
     - input waits
     - output stalls
   * - test=workload
     - workload0 and workload1, both frames queued at once, ``s_axis_tvalid`` high whenever a
       beat waits, ``m_axis_tready`` always high
     - 28,169
     - 60
     - 0
     - 549
     - 0
   * - test=backpressure,seed=2, rows 4 and 5
     - backpressure0 and backpressure1, both frames queued at once, random gaps on the input
       and random ``m_axis_tready`` low cycles on the output
     - 34,768 and 34,472
     - 60
     - 788
     - 551
     - 16,484

The workload's row time is the distance between the last result words of its two rows. It is
531 cycles under the limit, and the run fails above the limit. For the sustained rows the first
figure runs from the first offered beat to the row's last result word, and the second is the
distance between the two rows' last result words. The second row takes 6,303 cycles more than
an unthrottled row, because the output stalls hold the row engine. No limit applies to a
throttled row.

The counts are taken at every rising ``clk`` edge while ``rst_n`` is high.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - count
     - cycles in which
   * - input gaps
     - ``s_axis_tvalid`` is low while the bench holds a beat to send
   * - input waits
     - ``s_axis_tvalid`` is high and ``s_axis_tready`` is low
   * - output stalls
     - ``m_axis_tvalid`` is high and ``m_axis_tready`` is low

In the sustained rows the source leaves 30% of its cycles idle and starts a gap of 40 to 400
cycles with a chance of 0.2% a cycle. The sink raises ``m_axis_tready`` in 40% of its cycles and
starts a stall of 300 to 3,000 cycles with a chance of 0.04% a cycle. The input waits are the
second frame waiting for the input buffer, which shows that the source was ahead of the block.
Besides the word comparison, the run fails when fewer than 60 words are checked, when the two
cases differ in their settings, or when the input gaps, the input waits or the output stalls
of the two rows are zero.

Failing input
=============

``make bench-selftest`` runs the bench binary of the command above on a copy of the cases in
which bit 13 of word 17 of backpressure1's expected output is inverted. The backpressure run
then fails in every row of that case, the second sustained row included::

    [514437000] ERROR row 1 backpressure1: 1 of 30 beats differ from the model
        beat 17 expected 3120080fffa55080  p 17 valid 1 t 128 cL 2645 cR 4095 tL 128 tR 128 top 0
        beat 17 actual   3120080fffa57080  p 17 valid 1 t 128 cL 2647 cR 4095 tL 128 tR 128 top 0
    [946384000] ERROR row 3 backpressure1: 1 of 30 beats differ from the model
    [1444344000] ERROR row 5 backpressure1: 1 of 30 beats differ from the model
    BENCH FAIL (3 errors)

The stall checks were seen to fail once on a copy of the testbench outside the repository, with
the sustained rows sent unthrottled. The rows then took 28,823 and 28,168 cycles, and the run
ended with ``ERROR sustained rows: the input had no gap``, ``ERROR sustained rows: the output
was never stalled`` and ``BENCH FAIL (2 errors)``. No make target repeats that case.

Limits of these results
=======================

- Each figure comes from one seed. The random run (test=random,seed=1) also sends four rows back
  to back with gaps on both streams, but at 10% its output stalls total 15 cycles over the four
  rows, so it does not pace them.
- Rows 0 and 1 of the backpressure run are throttled on both streams as well, but their second
  frame is offered only after the first result has left, so they are not back to back.
- The unthrottled row time is measured over one row. The same frames sent unthrottled in the
  sustained part took 28,168 cycles, one less, because the settings handshake crosses to
  ``ring_clk`` and its length moves with the phase of the two clocks.
