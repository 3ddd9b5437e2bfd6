{
  "top": "sws",
  "files": [
    "rtl/sws_clock_gate.sv",
    "rtl/sws_sync.sv",
    "rtl/sws_reset_sync.sv",
    "rtl/sws_sram.sv",
    "rtl/sws_bank_port.sv",
    "rtl/sws_twiddle.sv",
    "rtl/sws_butterfly.sv",
    "rtl/sws_mask.sv",
    "rtl/sws_in_stream.sv",
    "rtl/sws_sequencer.sv",
    "rtl/sws_corr_feed.sv",
    "rtl/sws_corr_lane.sv",
    "rtl/sws_peak.sv",
    "rtl/sws_compound.sv",
    "rtl/sws_out_stream.sv",
    "rtl/sws_ring.sv",
    "rtl/sws.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.99, "target_ns": 6.99},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sws_tb",
    "files": ["tb/sws_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=row",
      "+test=random +seed=1",
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=band",
      "+test=confidence",
      "+test=tlast",
      "+test=settings",
      "+test=core_reset +seed=3",
      "+test=ring_reset +seed=4",
      "+test=both_resets +seed=5",
      "+test=handshake_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sws_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sws_func.sdc"]},
  "goal": {"figure": "row_cycle_margin", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
