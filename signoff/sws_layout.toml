# The layout, views and exceptions that both speed grades share, included by signoff/sws.toml
# (143 MHz) and signoff/sws_150.toml (150 MHz), which add the grade's limits, design file and modes.
# the flow's work folder and variant: eco is the layout after the ECO stage, base the flow's own
[vars]
work = "build/flow"
variant = "eco"

[files]
synth = "$work/results/ihp-sg13g2/sws/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/sws/$variant/6_final.odb"
gds = "$work/results/ihp-sg13g2/sws/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# hand-off views of make views, committed by make views-commit
[[rebuilt]]
committed = "views/sws.lef"
built = "build/views/sws.lef"

[[rebuilt]]
committed = "views/sws_*.lib"
built = "build/views/sws_*.lib"

# the hand-off constraints of each speed grade and mode
[[rebuilt]]
committed = "views/sws*.sdc"
built = "build/views/sws*.sdc"

# The extra rules on this die ran for over an hour on one core without an end, and a release of a
# block this size leaves them out as well.
[decks]
extra_rules = false

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and ties scan_out low"

[[timing.macro_pin]]
name = ["u_bank_*.u_sram.memory/A_DOUT*"]
reason = "the flow platform's copy of the SRAM Liberty, which sign-off reads, states A_DOUT's max_capacitance as 6.4e-14 in a file whose unit is the pF, which no load meets; the kit's own Liberty gives 0.064 pF, and the SDC holds these pins to that value"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "bits 63 and 62 of the result word are reserved and always 0 (the interface specification, section Output stream)"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.settings_request"]
reason = "settings request, a level that stays high until the acknowledge is seen, into a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge"]
reason = "settings acknowledge, a level that stays high until the request falls, into a two-flop synchronizer on clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot"]
reason = "the snapshot is loaded one ring_clk edge before the acknowledge rises and holds until the request falls; the core loads it through a clock gate enabled by the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and releases through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan each reset pin drives its domain directly through the synchronizer bypass, and the tester holds it released while the chains shift"

# outline, fixed at RTL freeze: a 3:2 core at 53% starting utilization with the macros counted; the
# specification's limits hold the die area
[[goal]]
figure = "die_width_um"
min = 1914.24
max = 1914.24

[[goal]]
figure = "die_height_um"
min = 1285.2
max = 1285.2
