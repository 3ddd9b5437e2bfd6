# the 150 MHz grade: core clock period 6.66 ns, on the same layout as the 143 MHz grade
# the feed points are where the chip's TopMetal2 straps cross the supply pins (scripts/feed_points.py)
include = ["signoff/sws_150.limits.toml", "signoff/sws.sources.toml", "signoff/sws_layout.toml"]
design = "design_150.json"
# DRC with the extra rules on a 2.4 mm2 die, and gate-level runs at 55,000 cells, outlast the stock time-outs
patience = 3

# SWS_PERIOD is the core clock's functional period in ns, which the constraints of both modes read
[[mode]]
name = "func"
sdc = ["flow/sws_func.sdc"]
vars = { SWS_PERIOD = "6.66" }

[[mode]]
name = "shift"
sdc = ["flow/sws_shift.sdc"]
vars = { SWS_PERIOD = "6.66" }
