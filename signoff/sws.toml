include = "signoff/sws.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/sws/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/sws/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/sws/base/6_final.gds"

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
