# Top level with four hardened lanes
include = "signoff/hsd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hsd/results/1_synth.v"
odb = "build/hsd/results/6_final.odb"
gds = "build/hsd/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "hsd_lane"
lef = "build/hsd_lane/views/hsd_lane.lef"
gds = "build/hsd_lane/results/6_final.gds"
lib = { slow = "build/hsd_lane/views/hsd_lane_slow.lib", typical = "build/hsd_lane/views/hsd_lane_typ.lib", fast = "build/hsd_lane/views/hsd_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/hsd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsd_shift.sdc"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"

[[allow]]
what = "latch"
names = ["u_lane*_scan_lockup*"]
reason = "lockup latches where each top chain passes from a lane's clk_core chains to its clk_half chains"
