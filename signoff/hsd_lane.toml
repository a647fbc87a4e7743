# Lane partition, hardened four times in the top
include = "signoff/hsd_lane.limits.toml"
design = "designs/hsd_lane.json"
patience = 3

# clk_half is clk_core passed one edge in two by the top's divider, in a fixed phase
related_clocks = [["clk_core", "clk_half"]]

[files]
synth = "build/hsd_lane/results/1_synth.v"
odb = "build/hsd_lane/results/6_final.odb"
gds = "build/hsd_lane/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The lane is tested inside the top, whose calibration macros the bench needs
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/hsd_lane_func.sdc", "constraints/hsd_func_mode.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsd_lane_shift.sdc"]

# Lane port budgets, derived from the top's timing (doc/plan.rst, Floorplan and Timing)
[[timing.port]]
name = ["tap_*", "cfg_*", "seq_*", "rst_core_n", "rst_half_n", "scan_in[0]", "scan_in[1]"]
modes = ["func"]
input_ns = [0.0, 4.31]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["edge_in_*", "edge_out_*"]
modes = ["func"]
input_ns = [0.0, 5.172]
output_ns = [0.0, 5.172]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["stat_*", "scan_out[0]"]
modes = ["func"]
output_ns = [0.0, 4.31]
driver = "sg13g2_buf_2"
load_ff = 20

# scan_out[1] leaves from the scan lockup latch, half a clk_core period after a register's output would
[[timing.port]]
name = "scan_out[1]"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["res_*", "scan_in[2]", "scan_in[3]", "scan_out[2]", "scan_out[3]"]
modes = ["func"]
input_ns = [0.0, 8.62]
output_ns = [0.0, 8.62]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["clk_core", "clk_half", "test_mode", "scan_enable", "edge_west"]
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch at the end of scan chain 1, which the top joins to chain 2 on the clk_half tree (flow/common/scan_stitch.tcl)"

[[crossing]]
scheme = "static"
from = ["edge_west", "test_mode"]
reason = "edge_west is tied per lane in the top, and test_mode is held for a whole test; neither changes while the lane runs"

# Release 1.2: power on the workload at most 70% of release 1.1's (doc/plan.rst, Clock gating)
[[goal]]
figure = "power_mw"
max = 26.5

# The register run of the top (doc/verification.rst, Register tests), with the lane's mutants in all four lanes
[[extra_bench]]
top = "hsd_registers_tb"
files = ["rtl/hsd_ahb.sv", "rtl/hsd_calib.sv", "rtl/hsd_clock_gate.sv", "rtl/hsd_clocks.sv", "rtl/hsd_config_bridge.sv",
  "rtl/hsd_merge.sv", "rtl/hsd_out.sv", "rtl/hsd_out_fifo.sv", "rtl/hsd_sequencer.sv", "rtl/hsd_sram_1024x32.sv",
  "rtl/hsd_thickness.sv", "rtl/hsd.sv", "tb/hsd_registers_tb.sv"]
plusargs = { registers_seams = "" }

# The seam runs of the top, with the lane's mutants in all four lanes
[[extra_bench]]
top = "hsd_seam_tb"
files = ["rtl/hsd_ahb.sv", "rtl/hsd_calib.sv", "rtl/hsd_clock_gate.sv", "rtl/hsd_clocks.sv", "rtl/hsd_config_bridge.sv",
  "rtl/hsd_merge.sv", "rtl/hsd_out.sv", "rtl/hsd_out_fifo.sv", "rtl/hsd_sequencer.sv", "rtl/hsd_sram_1024x32.sv",
  "rtl/hsd_thickness.sv", "rtl/hsd.sv", "tb/hsd_seam_tb.sv"]
plusargs = ["+test=edge_ring", "+test=capture_tags"]

# The frame fault runs of the top, with the lane's mutants in all four lanes, and the lane's own run of a misplaced
# start of frame at its ports
[[extra_bench]]
top = "hsd_frame_tb"
files = ["rtl/hsd_ahb.sv", "rtl/hsd_calib.sv", "rtl/hsd_clock_gate.sv", "rtl/hsd_clocks.sv", "rtl/hsd_config_bridge.sv",
  "rtl/hsd_merge.sv", "rtl/hsd_out.sv", "rtl/hsd_out_fifo.sv", "rtl/hsd_sequencer.sv", "rtl/hsd_sram_1024x32.sv",
  "rtl/hsd_thickness.sv", "rtl/hsd.sv", "tb/hsd_frame_tb.sv"]
plusargs = ["+test=ring_sof", "+test=stale_strips", "+test=settings_enable", "+test=enable_clear",
  "+test=strip_zero_sof"]

[[extra_bench]]
top = "hsd_lane_frame_tb"
files = ["tb/hsd_lane_frame_tb.sv"]
plusargs = ["+test=ring_sof"]

[[fault]]
name = "ring_sof_kept"
patch = "tests/faults/ring_sof_kept.patch"
command = "bash scripts/frame_check.sh -j 3 -w build/frame_fault"
says = "FRAME FAIL"

[[fault]]
name = "strip_start_after_error"
patch = "tests/faults/strip_start_after_error.patch"
command = "bash scripts/frame_check.sh -j 3 -w build/frame_fault"
says = "FRAME FAIL"
