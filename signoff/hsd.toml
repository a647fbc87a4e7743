# Top level with four hardened lanes
include = "signoff/hsd.limits.toml"
design = "design.json"
patience = 4

# clk_half, clk_qtr and out_clk are clk_core edges passed by the divider's gates, in a fixed phase
related_clocks = [["clk_core", "clk_half", "clk_qtr", "out_clk"]]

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
sdc = ["constraints/hsd_func.sdc", "constraints/hsd_func_mode.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsd_shift.sdc"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst", "hprot"]
reason = "AHB-Lite inputs that the slave does not decode: only word transfers at word addresses are served, htrans[1] marks a transfer, and bursts and protection are not decoded (doc/interface.rst, AHB-Lite slave)"

# Crossings with hclk
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.*", "u_bridge.*"]
modes = ["func"]
reason = "hresetn is the AHB-Lite bus reset: it clears the AHB slave, its registers and the hclk end of the bridge at once, and the system releases it at an hclk edge, as AMBA has it (doc/interface.rst, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "hresetn"]
reason = "each reset enters every domain through a two-stage synchronizer (hsd_sync), on both edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.run_go", "u_bridge.run_enable", "u_bridge.enable_ack", "u_bridge.coef_req", "u_bridge.coef_ack", "u_bridge.cal_req", "u_bridge.cal_ack", "u_bridge.core_alive", "u_bridge.qtr_alive", "u_bridge.skew_toggle", "u_bridge.sof_toggle", "u_bridge.tag_toggle", "u_bridge.overflow_toggle"]
reason = "the ENABLE level, the run copies' request and its answer, four-phase requests and acknowledges, far-side alive flags and status toggles, each through hsd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_addr", "u_bridge.hold_data", "u_bridge.hold_write", "u_bridge.hold_select", "u_bridge.cal_rdata_qtr"]
reason = "held while the request (or, for read data, the acknowledge) is high, and taken only once its synchronized copy is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.run_index", "u_bridge.run_peak_min", "u_bridge.run_blocks"]
reason = "run copies of the frame settings, loaded only while run_enable is low and its synchronized answer shows the decoder stopped, and taken by the decoder only at a start, which needs run_enable seen high through its synchronizer"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held for a whole test, low in functional mode"

# Reset runs beyond the bench's twelve (doc/verification.rst, Reset tests), all with the bench's 110 ns pulses:
# minimum lengths with a first-cycle access, every cycle of each transfer between clocks, and three random start states
[[extra_bench]]
top = "hsd_tb"
files = ["tb/hsd_tb.sv"]
plusargs = [
  "+test=reset_minimum", "+test=reset_transfer",
  "+test=random_core_first +verilator+rand+reset+2 +verilator+seed+21",
  "+test=random_ahb_first +verilator+rand+reset+2 +verilator+seed+22",
  "+test=random_both +verilator+rand+reset+2 +verilator+seed+23"]

# Release 1.2: power on the workload at most 70% of release 1.1's (doc/plan.rst, Clock gating)
[[goal]]
figure = "power_mw"
max = 114

# Register run for the clock gates (doc/verification.rst, Register tests): a distinct word in every AHB register and
# coefficient, each read back or shown by the results of a frame, then the seams frames. scripts/registers_check.sh
# runs it on the final netlists, since gatesim takes no extra bench.
[[extra_bench]]
top = "hsd_registers_tb"
files = ["tb/hsd_registers_tb.sv"]
plusargs = { registers_seams = "" }

# Lane seams (doc/verification.rst, Seam tests): every edge ring bit in a result, and the lanes' tags with the
# divider bypassed
[[extra_bench]]
top = "hsd_seam_tb"
files = ["tb/hsd_seam_tb.sv"]
plusargs = ["+test=edge_ring", "+test=capture_tags"]

# DR13: a gate over registers that another load writes
[[fault]]
patch = "tests/faults/dark_shared_gate.patch"
fails = "bench"

# Frame faults (doc/verification.rst, Frame fault tests): a misplaced start of frame during a strip or at the start of
# strip 0, stale strip reports after a dropped or cut frame, frame settings written around the CTRL write that sets
# ENABLE, and CTRL writes back to back
[[extra_bench]]
top = "hsd_frame_tb"
files = ["tb/hsd_frame_tb.sv"]
plusargs = ["+test=ring_sof", "+test=stale_strips", "+test=settings_enable", "+test=enable_clear",
  "+test=strip_zero_sof", "+test=enable_quick"]

[[fault]]
name = "ring_sof_kept"
patch = "tests/faults/ring_sof_kept.patch"
command = "bash scripts/frame_check.sh -j 3 -w build/frame_fault"
says = "FRAME FAIL"

[[fault]]
name = "tag_partial_round"
patch = "tests/faults/tag_partial_round.patch"
command = "bash scripts/frame_check.sh -j 3 -w build/frame_fault"
says = "FRAME FAIL"

[[fault]]
name = "stale_strip_counted"
patch = "tests/faults/stale_strip_counted.patch"
command = "bash scripts/frame_check.sh -j 3 -w build/frame_fault"
says = "FRAME FAIL"

[[fault]]
name = "settings_unheld"
patch = "tests/faults/settings_unheld.patch"
command = "bash scripts/frame_check.sh -j 3 -w build/frame_fault"
says = "FRAME FAIL"

[[fault]]
name = "enable_answer_late"
patch = "tests/faults/enable_answer_late.patch"
command = "bash scripts/frame_check.sh -j 3 -w build/frame_fault"
says = "FRAME FAIL"

[[fault]]
name = "strip_start_after_error"
patch = "tests/faults/strip_start_after_error.patch"
command = "bash scripts/frame_check.sh -j 3 -w build/frame_fault"
says = "FRAME FAIL"

[[fault]]
name = "enable_stop_held"
patch = "tests/faults/enable_stop_held.patch"
command = "bash scripts/frame_check.sh -j 3 -w build/frame_fault"
says = "FRAME FAIL"
