Input-bank write register, repair margins and a second sign-off
================================================================

Route-3 is the first full run after signoff-1. It carries four changes, each taken from a miss
of signoff-1 (``runs/signoff-1.rst``):

- ``sws_in_stream`` registers every input-bank write (valid, bank, address and data) before it
  leaves the band, and delays ``frame_ready`` by one cycle so that the last write of a frame
  stays ahead of the load pass. The worst path of signoff-1 ran from the skid register through
  the skid multiplexer and three ``sg13g2_buf_1`` fanout stages into the I0 write registers in the
  channel, through the W0/W1 gap. It is now a register-to-register path of wire and buffers.
- ``cfg_low[4]`` of the sequencer, a register whose value is always 0, is gone from the RTL.
  Synthesis had removed it, and the RTL check compared the RTL from states in which it was 1.
- Repair keeps margins of 0.2 ns for setup, 0.15 ns for hold and 30% for slew and load
  (``flow/config.mk``), because routing made nets longer than placement estimated.
- The reset pins of shift mode are bounded to one shift period, not to the functional period.

Sign-off run signoff-2 (``signoff run signoff/sws.toml -D work=build/flow-v2 -j 6``) ran every
check in 15 minutes, the DRC deck without the extra rules (``[decks] extra_rules = false``, as a
release of a block this size does).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1 (route-1)
     - signoff-2 (route-3)
   * - setup WNS, func slow (ns)
     - -2.558 (239 endpoints)
     - -0.850 (5 endpoints, TNS -1.859)
   * - hold WNS (ns)
     - -0.200 slow, -0.127 fast
     - 0.218 slow, 0.042 fast
   * - recovery, shift slow (ns)
     - -2.176
     - met
   * - slew misses, slow
     - 92
     - 0
   * - load misses, slow
     - 9 (A_DOUT, 77.84 fF)
     - 2 (``sg13g2_inv_1`` outputs, 320.1 fF against 300 fF)
   * - I0 and I1 A_DOUT load, worst (slow)
     - 76.01 fF
     - 58.68 fF (I1 ``A_DOUT[33]``)
   * - SRAM input hold, worst (fast)
     - -0.127 ns (W1)
     - 0.044 ns (W3 ``A_DIN[19]``)
   * - structure, crossings
     - fail
     - pass (stale rows in ``signoff/pending`` aside)
   * - rtl
     - 12 registers
     - 12 registers
   * - DRC
     - unfinished
     - no marker (main deck)
   * - placed cells
     - 52,578
     - 58,588 (1,783 hold delay cells)

The worst setup path is now inside the peak unit, from the direction register through the
direction select and a 31-bit adder into the divisor and ``fraction_zero``::

    Startpoint: u_corr_feed.u_peak.direction$_DFFE_PN0P_
    Endpoint: u_corr_feed.u_peak.divisor[12]$_DFFE_PP_
                                         -0.850   slack (VIOLATED)

The rtl check names the cause of its misses this time::

    note: 17 registers of the RTL have no partner: u_sequencer.cfg_low[3], ...
    unmatched registers u_sequencer.issue_j_a[3]

``cfg_low[3]`` always equals ``cfg_insert[4]``, so synthesis merged the two registers, and the
check compared the RTL from states in which they differ. Both faults are fixed in the RTL of
route-6 (``runs/rebuffer-chains.rst``).

Other misses of signoff-2: one clock pin with a slew of 161.44 ps at the typical corner against
150 ps (``u_out_stream.buffer_data[0][27]``), and the shift-mode reset constraint, which gave the
pins an input delay of a quarter period with hold cut (``constrained`` asks for a bound by
``set_max_delay`` on an asynchronous pin, and ``sdc`` for an input delay that the limits give).
The shift SDC now bounds both reset pins to 40 ns from an input delay of 0, as in func.
