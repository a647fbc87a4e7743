# Lane partition, hardened four times in the top
include = "signoff/hsd_lane.limits.toml"
design = "designs/hsd_lane.json"
patience = 3

[files]
synth = "build/hsd_lane/results/1_synth.v"
odb = "build/hsd_lane/results/6_final.odb"
gds = "build/hsd_lane/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/hsd_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsd_lane_shift.sdc"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"
