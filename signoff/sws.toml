# the 143 MHz grade: core clock period 6.99 ns
# the feed points are where the chip's TopMetal2 straps cross the supply pins (scripts/feed_points.py)
include = ["signoff/sws.limits.toml", "signoff/sws.sources.toml", "signoff/sws_layout.toml"]
design = "design.json"
# DRC with the extra rules on a 2.4 mm2 die, and gate-level runs at 55,000 cells, outlast the stock time-outs
patience = 3

# SWS_PERIOD is the core clock's functional period in ns, which the constraints of both modes read
[[mode]]
name = "func"
sdc = ["flow/sws_func.sdc"]
vars = { SWS_PERIOD = "6.99" }

[[mode]]
name = "shift"
sdc = ["flow/sws_shift.sdc"]
vars = { SWS_PERIOD = "6.99" }
