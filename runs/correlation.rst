Flow and sign-off timing
========================

The flow and sign-off read different figures on the same layout. On route-10 the flow's final
report gave -0.405 ns of setup and sign-off (signoff-3) -0.909 ns, and after the ECO the flow read
0.00 and sign-off -0.234 ns. Repair and the ECO were aiming at a figure that sign-off does not
measure.

Cause
-----

Both extract with the same rules (the kit's OpenRCX patterns), the same cut resistances (the
technology LEF's, 20 ohm for Via1 to Via4) and the same Liberty files. Sign-off then scales the
extracted capacitance by 1.12 for its slow corner and by 0.88 for its fast one (``*C_UNIT 1.12 PF``
in its slow SPEF). The flow's final report read its nominal extraction once, for both corners.
Before routing, the flow estimated wires from the platform's per-layer figures, nominal
capacitance and 2 ohm for each cut of Via1 to Via4.

The table reads route-10's final database (``base/6_final.odb``) in one OpenROAD session with
both corners loaded and the functional constraints. Setup is at slow, hold at fast.

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup WNS (ns)
     - setup TNS (ns)
     - hold (ns)
   * - flow's extraction, read once (the stock final report)
     - -0.405
     - -0.645
     - 0.043
   * - flow's extraction, capacitance scaled per corner (``flow/final_corners.tcl``)
     - -0.909
     - -8.935
     - 0.029
   * - sign-off's extraction (signoff-3, as read by the ECO of eco-2)
     - -0.909
     - -8.992
     - 0.029
   * - placement estimate, platform figures
     - 0.165
     - 0
     - 0.149
   * - placement estimate, per-corner figures (``flow/set_rc.tcl``)
     - -0.187
     - -0.769
     - 0.129
   * - global-route estimate, platform figures
     - 0.012
     - 0
     - 0.110
   * - global-route estimate, per-corner figures
     - -0.394
     - -25.883
     - 0.086

Read per corner with the scaled capacitance, the flow's own extraction gives sign-off's worst
slack exactly and its total within 0.06 ns. The estimates before routing still read 0.5 ns
better than the extraction on the worst paths, which are all writes into the bank access
registers (W0, W1, I0). Sign-off's worst, ``u_sequencer.early_load[3]`` to
``u_bank_w1.access_write_data[26]``, spends 1.31 ns in an ``sg13g2_nand3_1`` that drives 108 fF
at a 1.47 ns slew and 2.17 ns in an ``sg13g2_o21ai_1`` that drives 124 fF at 1.95 ns. Both are
single-drive gates of the bank-select multiplexer carrying a long wire, which the kit's 2.5 ns
transition limit lets repair leave in place, and the global-route estimate of those two nets
misses most of their delay.

Fix
---

- ``flow/set_rc.tcl`` gives the estimates per corner: the platform's per-layer figures with the
  capacitance scaled by 1.12 at slow and 0.88 at fast, and the technology LEF's cut resistances.
- ``flow/final_corners.tcl`` makes the final report read a scaled copy of the extraction for each
  corner and writes ``6_final_corners.txt``, the flow's final figure.
- ``flow/sws_flow.sdc`` is the flow's constraint file: the functional mode with a transition limit
  of 1.0 ns on every pin, about a seventh of the period, so that repair buffers the long nets of
  single-drive gates. Sign-off keeps the kit's limit and reads the committed mode files.
- The ECO reads sign-off's own extraction of the layout before it, round after round, until a
  round finds nothing to mend.

The stated tolerance between the flow's final figure and sign-off's is 10 ps of worst setup and
hold slack at each corner. The figures after the change are in the table of runs.

After the change
----------------

.. list-table::
   :header-rows: 1

   * - run
     - flow's final setup, slow (ns)
     - sign-off's setup, slow (ns)
     - flow's final hold, fast (ns)
     - sign-off's hold, fast (ns)
   * - route-10 (before)
     - -0.405
     - -0.909
     -
     -
   * - route-13
     - 0.056
     - 0.056
     - 0.077
     - 0.077
   * - route-22 (release run, signoff-8)
     - 0.100
     - 0.0997
     - 0.080
     - 0.080

The flow's final figures are read from ``6_final_corners.txt`` of the variant ``eco``, and
sign-off's from its slack check.
