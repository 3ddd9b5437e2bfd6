Clock gating in the workload run
================================

The block has 57 clock gates (``sg13g2_slgcp_1`` behind ``sws_clock_gate``) on ``clk`` and none
on ``ring_clk``. The tables below are the output of ``python3 scripts/clock_gating.py
build/signoff/sws`` on signoff-10, the sign-off of release 1.1's layout (eco-9): the activity of
the bench run ``test=workload`` on the final netlist (two rows, 59,056 ``clk`` cycles, 412.8 us),
the final netlist and the figures of ``report.json``. The gate and unit tables are the same as
those of signoff-6 (eco-2) and signoff-8 (route-22, release 1.0), since the RTL and the workload
did not change. The clock power is not: 8.39 mW of 43.97 mW (19.1%) on signoff-10, against
30.49 mW of 66.43 mW (45.9%) on signoff-8 and 30.52 mW of 66.08 mW on signoff-6, with the clock
tree of release 1.1 built from its sinks (``runs/clock-tree.rst``).

A gate's duty is the number of clock edges on its GCLK over those on its CLK. The time for which
its GATE pin is high agrees with it for every gate to within 0.001%, because every enable is
registered. The flops of a gate are those reached from its GCLK through the buffers and inverters
of the clock tree. Every one of the 4,807 flops is reached from a clock port exactly once, and no
gate clocks another.

Each gate, its flops and its duty:

==================================  ============================  ============  ==================
unit                                gate                          flops         enabled cycles (%)
==================================  ============================  ============  ==================
``u_bank_i0``                       ``u_gate_address``            8             1.73
``u_bank_i0``                       ``u_gate_control``            3             100.00
``u_bank_i0``                       ``u_gate_data``               64            0.87
``u_bank_i0``                       ``u_gate_read``               64            0.87
``u_bank_i1``                       ``u_gate_address``            8             1.73
``u_bank_i1``                       ``u_gate_control``            3             100.00
``u_bank_i1``                       ``u_gate_data``               64            0.87
``u_bank_i1``                       ``u_gate_read``               64            0.87
``u_bank_w0``                       ``u_gate_address``            8             51.81
``u_bank_w0``                       ``u_gate_control``            3             100.00
``u_bank_w0``                       ``u_gate_data``               64            19.94
``u_bank_w0``                       ``u_gate_read``               64            31.87
``u_bank_w1``                       ``u_gate_address``            8             51.76
``u_bank_w1``                       ``u_gate_control``            3             100.00
``u_bank_w1``                       ``u_gate_data``               64            19.94
``u_bank_w1``                       ``u_gate_read``               64            31.82
``u_bank_w2``                       ``u_gate_address``            8             51.81
``u_bank_w2``                       ``u_gate_control``            3             100.00
``u_bank_w2``                       ``u_gate_data``               64            19.94
``u_bank_w2``                       ``u_gate_read``               64            31.87
``u_bank_w3``                       ``u_gate_address``            8             51.76
``u_bank_w3``                       ``u_gate_control``            3             100.00
``u_bank_w3``                       ``u_gate_data``               64            19.94
``u_bank_w3``                       ``u_gate_read``               64            31.82
``u_butterfly0``                    ``clock_gate``                483           100.00
``u_butterfly1``                    ``clock_gate``                483           100.00
``u_corr_feed.g_lane[0].u_lane``    ``u_gate_control``            7             100.00
``u_corr_feed.g_lane[0].u_lane``    ``u_gate_input``              48            52.02
``u_corr_feed.g_lane[0].u_lane``    ``u_gate_partial``            72            52.02
``u_corr_feed.g_lane[0].u_lane``    ``u_gate_product``            48            52.02
``u_corr_feed.g_lane[0].u_lane``    ``u_gate_sum``                62            52.83
``u_corr_feed.g_lane[1].u_lane``    ``u_gate_control``            7             100.00
``u_corr_feed.g_lane[1].u_lane``    ``u_gate_input``              48            52.02
``u_corr_feed.g_lane[1].u_lane``    ``u_gate_partial``            72            52.02
``u_corr_feed.g_lane[1].u_lane``    ``u_gate_product``            48            52.02
``u_corr_feed.g_lane[1].u_lane``    ``u_gate_sum``                62            52.83
``u_corr_feed.u_compound``          ``u_gate_capture``            73            0.10
``u_corr_feed.u_compound``          ``u_gate_control``            120           100.00
``u_corr_feed.u_compound``          ``u_gate_output``             62            0.10
``u_corr_feed``                     ``u_gate_compared``           72            27.63
``u_corr_feed``                     ``u_gate_control``            321           100.00
``u_corr_feed``                     ``u_gate_energy_compared``    60            6.60
``u_corr_feed``                     ``u_gate_energy_reference``   60            6.60
``u_corr_feed``                     ``u_gate_reference``          48            27.63
``u_corr_feed.u_peak``              ``u_gate_capture``            311           0.10
``u_corr_feed.u_peak``              ``u_gate_control``            181           100.00
``u_corr_feed.u_peak``              ``u_gate_result_left``        22            0.10
``u_corr_feed.u_peak``              ``u_gate_result_right``       27            0.10
``u_corr_feed.u_peak``              ``u_gate_track``              253           1.52
``u_in_stream``                     ``u_gate_skid``               65            0.00
``u_in_stream``                     ``u_gate_write``              73            1.73
``u_mask``                          ``clock_gate``                59            100.00
``u_sequencer``                     ``u_gate_active``             22            0.00
``u_sequencer``                     ``u_gate_control``            45            100.00
``u_sequencer``                     ``u_gate_floor``              12            0.00
``u_sequencer``                     ``u_gate_loaded``             22            0.00
``u_sequencer``                     ``u_gate_pipeline``           266           40.00
==================================  ============================  ============  ==================

By unit:

==================================  ======  ============  =======================
unit                                gates   gated flops   flop edges held off (%)
==================================  ======  ============  =======================
``u_bank_i0``                       4       139           96.9
``u_bank_i1``                       4       139           96.9
``u_bank_w0``                       4       139           71.0
``u_bank_w1``                       4       139           71.0
``u_bank_w2``                       4       139           71.0
``u_bank_w3``                       4       139           71.0
``u_butterfly0``                    1       483           0.0
``u_butterfly1``                    1       483           0.0
``u_corr_feed``                     5       561           35.5
``u_corr_feed.g_lane[0].u_lane``    5       237           46.4
``u_corr_feed.g_lane[1].u_lane``    5       237           46.4
``u_corr_feed.u_compound``          3       255           52.9
``u_corr_feed.u_peak``              5       794           76.7
``u_in_stream``                     2       138           99.1
``u_mask``                          1       59            0.0
``u_sequencer``                     5       367           58.7
==================================  ======  ============  =======================

Of the 4,734 flops on ``clk``, 4,448 are behind a gate. The gates hold off 46.0% of the clock edges
of all ``clk`` flops, flop by flop, and 49.0% of those of the gated flops::

    clk: 286 flops and 6 SRAMs ungated, 57 gates
    ring_clk: 73 flops and 0 SRAMs ungated, 0 gates
    clk flops: 4734, of which 4448 behind a gate
    flop clock edges held off: 46.0% of all clk flops, 49.0% of the gated flops
    enabled cycles against the time GATE is high: at most 0.000% apart
    clock power: 8.39 mW of 43.97 mW, 19.1%

The ungated ``clk`` flops are the output stream (195), part of the input stream (82), six in the
sequencer, one in the correlator feed and the two of the reset synchronizer. The six SRAM clock pins
are not gated, and a macro without A_MEN is idle. The clock network, its buffers and gates, takes
8.39 mW of the 43.97 mW of the run, 19.1%, at the typical corner (signoff-10).

Mostly off are the units that act once a row or once a result: the input banks I0 and I1 and the
input stream (97% and 99% held off, written only while a frame arrives), the capture and result
registers of peak picking and compounding (enabled in 0.1% of cycles), the peak tracker (1.5%),
the energy registers of the correlator feed (6.6%) and the sequencer's settings registers
(``u_gate_loaded``, ``u_gate_active`` and ``u_gate_floor``, enabled only at a row start). The
working banks W0 to W3 hold off 71%.

The control gate of every unit and the single gates of both butterfly lanes (483 flops each) and of
the mask unit (59 flops) follow the hold enable only. The output stream never filled in this run
(``m_axis_tready`` high 99.998% of the time), so these gates were on in every cycle. The butterfly
flops alone draw 7.0 mW (``power/instances.tsv`` of signoff-10), although the transform passes take only about 40%
of the cycles, the duty of the sequencer's pipeline gate, which is on only while a pass runs or
drains. Gating the 1,025 butterfly and mask flops with the pass enable would hold off about 13% more
of the ``clk`` flop edges. That figure is the arithmetic of the table, not a measured run, and the
RTL is unchanged.

Not checked: the activity comes from a simulation without cell delays, so glitch power is left
out, and the share counts clock edges, not power. The workload has no backpressure long enough to
raise the hold enable, so the hold enable's own gating is not exercised here.
