include = "signoff/sws.limits.toml"
design = "design.json"
# DRC with the extra rules on a 2.4 mm2 die, and gate-level runs at 55,000 cells, outlast the stock time-outs
patience = 3

# the flow's variant, for a trial layout beside the main one
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/sws/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/sws/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/sws/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sws_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sws_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and ties scan_out low"

[[timing.macro_pin]]
name = ["u_bank_*.u_sram.memory/A_DOUT*"]
reason = "the SRAM's Liberty states A_DOUT's max_capacitance as 6.4e-14 in a file whose unit is the pF, which no load meets; the SDC holds these pins to 0.064 pF, the value the datasheet intends"
