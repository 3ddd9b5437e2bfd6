first-150: release 1.1's final layout timed at 6.66 ns
=====================================================

Run: ``scripts/path_groups.tcl`` and ``scripts/grade_classes.tcl`` on eco-9's final layout (release
1.1, the layout that route-26 rebuilt), with sign-off's extraction of that layout (signoff-10's
``parasitics/slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef``), the functional constraints
of this commit with ``SWS_PERIOD=6.66``, the built tree and the kit's slow and fast Liberty. No
layout change. Both scripts read the constraints after the tree is built, as sign-off does, so
that the port budgets count from the clock's mean arrival.

Failing endpoints at 6.66 ns
----------------------------

Setup at the slow corner: worst -0.137 ns, 58 endpoints below zero in 7 groups (launch group ->
capture group, bit indexes taken out). Hold at the fast corner: worst +0.074 ns, none below zero;
setup at fast and hold at slow have none either.

.. code-block:: text

    # endpoints  worst_ns  launch -> capture
    11  -0.137  u_bank_w1.u_sram.memory -> u_bank_w1.read_data[*]$_DFF_P_/D
     4  -0.135  u_sequencer.early_load[*]$_DFF_PN0_ -> u_bank_w0.access_write_data[*]$_DFF_P_/D
    18  -0.132  u_bank_w0.u_sram.memory -> u_bank_w0.read_data[*]$_DFF_P_/D
     2  -0.116  u_butterfly1.bottom[*]$_SDFF_PN1_ -> u_bank_w0.access_write_data[*]$_DFF_P_/D
     5  -0.100  u_bank_w2.u_sram.memory -> u_bank_w2.read_data[*]$_DFF_P_/D
    17  -0.094  u_bank_w3.u_sram.memory -> u_bank_w3.read_data[*]$_DFF_P_/D
     1  -0.036  u_bank_i1.u_sram.memory -> u_bank_i1.read_data[*]$_DFF_P_/D

By class
--------

Setup at slow and hold at fast, each class with its constrained endpoints, those below zero, the
worst slack in ns and the stage that binds. The butterfly loop's seven stages are numbered from
the bank access registers.

.. list-table::
   :header-rows: 1

   * - class
     - setup: endpoints / below zero / worst
     - hold: worst
     - binding stage of the worst setup path
   * - SRAM read, all six banks
     - 384 / 52 / -0.137
     - +1.711
     - W1 ``A_DOUT[38]``: 5.457 ns from ``A_CLK`` at 8 fF, then 0.776 ns of wire through four
       repair buffers to a read register 762 um away
   * - loop 1: bank access registers to SRAM
     - 300 / 0 / +4.007
     - +0.074
     - ``access_enable`` to W3 ``A_MEN``
   * - loop 2: SRAM read, W banks
     - 256 / 51 / -0.137
     - +1.761
     - as the SRAM read
   * - loop 3: read register, bank select, lane input
     - 136 / 0 / +3.634
     - +0.160
     - W1 read register to ``u_butterfly0.b_im``
   * - loop 4: lane input to multiplier stage 1
     - 451 / 0 / +0.076
     - +0.153
     - ``u_butterfly0.a_im`` to ``first_low_carry_re``
   * - loop 5: multiplier stage 1 to stage 2
     - 234 / 0 / +0.654
     - +0.153
     - ``first_w_im_high`` to ``second_round_im``
   * - loop 6: stage 2, add, round and saturate
     - 159 / 0 / +0.318
     - +0.146
     - ``second_carry_im`` to ``bottom``
   * - loop 7: mask and write select to bank access registers
     - 257 / 2 / -0.116
     - +0.167
     - ``u_butterfly1.bottom[16]`` through the mask's 18-gate chain and the write select to W0's
       ``access_write_data``; its last ``o21ai_1`` drives 51 fF at 0.79 ns of slew (0.749 ns)
   * - schedule to bank access registers (write select)
     - 314 / 4 / -0.135
     - +0.235
     - ``u_sequencer.early_load[3]`` to W0's write-data select: two fanout trees of ``buf_1``
       chains (3.5 ns of the path) ahead of an ``o21ai_1`` at 0.52 ns of slew
   * - input bank read to W bank access registers
     - 129 / 0 / +2.251
     - +0.209
     - I0 read register to W2
   * - hold enable to clock-gate enables
     - 52 / 0 / +0.829
     - +0.592
     - to ``u_corr_feed.u_peak.u_gate_capture``
   * - hold enable to SRAM ``A_MEN`` and ``A_REN`` (through the bank logic)
     - 12 / 0 / +2.920
     - +0.152
     - to W0 ``A_REN``; all twelve pins are reached
   * - twiddle
     - 64 / 0 / +2.699
     - +0.300
     - ``twiddle_index0`` to ``u_butterfly0.w_re``
   * - reference sample
     - 49 / 0 / +4.929
     - +0.151
     - ``reference_right`` to the lane's ``ref_right_input``
   * - output stream to ports
     - 64 / 0 / +1.772
     - +0.170
     - ``m_axis_tdata[19]``'s port register to its pin, against the 3.5 ns output delay
   * - output stream ready (``m_axis_tready`` in)
     - 69 / 0 / +0.139
     - +0.200
     - to ``m_axis_tdata``'s port registers
   * - every path
     - 10,630 / 58 / -0.137
     - +0.074
     - the W1 read

What it decides
---------------

- The reads bind, and by wire, not by the SRAM: the read registers lie 90 to 760 um from their
  ``A_DOUT`` pins (W0 bit 0 at 655 um, W1 bit 38 at 762 um, W3 bit 63 at 726 um), because the
  wirelength-driven placer pulls each towards the butterflies that it feeds. The stage after
  the read register has 3.6 to 4.0 ns to spare (2.3 to 2.5 ns from the input banks). Each read
  register is placed beside its pin after global placement (``flow/read_registers.tcl``), which
  moves that wire behind the register.
- ``A_DOUT``'s own delay changes little with its load: 5.15 to 5.29 ns rising over the view's
  load table at the sharpest clock (5.41 to 5.55 ns with the late derate), against 5.457 ns at
  8 fF here. An SRAM clock that arrives early is not needed once the wire is gone, and the
  SRAM inputs' 2.9 to 4.0 ns stay unspent.
- Loop 7 and the write select miss by 0.12 to 0.14 ns on slow single-drive gates and ``buf_1``
  fanout chains that repair left in place at 6.99 ns, where these paths met. The flow now
  repairs against 6.66 ns with its 0.2 ns setup margin, and synthesis maps for 6.66 ns.
- Loop 4 keeps only 0.076 ns: the multiplier's first stage is the next stage to watch.
- No RTL change is indicated, and no exception is needed on any class.
