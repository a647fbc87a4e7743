# Flow notes: constraints, floorplan and placement of both levels

Raw notes from the first runs of the flow on the committed RTL (RTL of commit 119efd7 and the working tree around it).
All figures are at placement: slow corner (1.08 V, 125 C), ideal clocks, 5% OCV derates, 3% setup uncertainty,
0.05 ns hold uncertainty, every flop a scan flop, parasitics estimated from placement. The SRAM views are the kit's
slow/typ/fast Liberty. The top is timed with the lane's own Liberty views, written from the lane after its clock tree
(4_cts), so its figures are estimates.

## Commands

    make lane            # hsd_lane: synthesis, floorplan, placement, placed report, clock tree and views
    make top             # hsd with the four lanes as macros, through placement, and its placed report
    make ci-flow         # lane through placement, check_placed.tcl in both modes, check_floorplan.py
    make check-floorplan # both levels against the floorplan and scan targets
    make check-floorplan-catches   # the bad settings in tests/cases must be refused
    make signoff-early   # signoff --early on the placed lane and the synthesized top

Each stage reruns only when the hash of its inputs changes (build/NAME/stamps). After touching every source file
(fresh checkout beside an existing build/), `make lane top` took 0.7 s and ran no tool.

## Run times and peak memory (NUM_CORES = 4)

| stage | hsd_lane | hsd |
|---|---|---|
| yosys (canonicalize + synthesis) | 23 s, 175 MB | 16 s, 92 MB |
| floorplan (2_1 to 2_4) | 10 s, 219 MB | 8 s, 183 MB |
| global placement (3_3) | 203 s, 590 MB | 68 s, 349 MB |
| resize (3_4) | 16 s, 268 MB | 7 s, 191 MB |
| detailed placement (3_5) | 20 s, 274 MB | 10 s, 346 MB |
| clock tree for the views (4_1) | 23 s, 354 MB | - |
| three Liberty views and LEF | 3 x 15 s | - |

`make ci-flow` from an empty build folder: 4 min 40 s wall time at 4 threads.

## Sizes

| figure | hsd_lane | hsd |
|---|---|---|
| synthesized cells without ABC buffers | 20,607 (1,824 buffers removed) | 9,226 (796 removed) |
| placed cells (ties, repair buffers, spares included) | 28,253 | 13,382 |
| flops, all scan flops | 3,620 | 1,714 |
| tie cells | 3,707 | 1,564 |
| spare cells | 594 (66 groups) | 720 (80 groups) |
| die | 1,638.72 x 1,220.94 um | 7,577.76 x 1,349.46 um |
| core | 1,629.12 x 1,213.38 um | 7,568.16 x 1,341.90 um |
| utilization (cells and macros over core) | 52.9% | 83.6% (lanes count as macros) |

The lane height comes from the synthesized netlist: cell area with every flop counted as its scan twin, times 1.18,
plus the banks, over 53% of a core 1,629.12 um wide. The factor 1.18 was measured on the first placed run (444,185 um2
placed against 374,447 um2 estimated). Most of it is the 3,073 tie cells that keep RESET_B high on flops without a
reset (7.3 um2 each). The first run at a factor of 1.05 placed at 55.3%, the second at 53.0%.

## Worst slack per clock pair at placement

hsd_lane (report build/hsd_lane/reports/placed.rpt)

| launch -> capture | setup | hold | worst setup endpoint |
|---|---|---|---|
| clk_core -> clk_core | +0.58 | -0.36 | stack capture, u_capture.stack[125] from bank 1 A_DOUT |
| clk_core -> clk_half | +1.19 | +0.73 | u_config.peak_min -> u_peak.second (38 levels) |
| clk_half -> clk_half | +5.82 | +0.49 | g_interp[0].lower_blend |
| inputs (edge link) | +0.47 | +0.30 | edge_in_addr -> u_edge.ring |
| outputs | +1.40 | +0.60 | edge_out_data |

hsd (report build/hsd/reports/placed.rpt): setup met on every pair (worst +2.28 ns, rst_half_n release into
u_lane3), holds met except the calibration macros' A_DIN (-0.23 ns), which the clock tree and hold repair are for.

| launch -> capture | setup |
|---|---|
| clk_core -> clk_core | +3.00 |
| clk_core -> clk_half | +2.28 (lane 3 rst_half_n) |
| clk_core / clk_half -> clk_qtr | +8.51 (lane result to merge) |
| clk_qtr -> clk_half | +10.55 (FIFO to output register) |
| hclk <-> clk_core, clk_qtr (max_delay 8.62) | +6.07, +6.37, +7.54 |
| out_clk (result stream) | +8.02 |

Named paths:

- Stack capture (bank A_DOUT to u_capture): +0.58 ns setup. The bank's clock-to-output is 6.86 ns with derate, and
  the placer put two repeaters (0.54 ns) between bank 1's pins and its capture flops. Hold has 6.2 ns.
- Bank schedule (u_arbiter.enable_q to A_MEN): +6.83 ns setup. Hold at A_ADDR misses by 0.36 ns with ideal clocks,
  against the macro's 0.70 ns hold requirement; hold repair after the tree must add it.
- Lane result to merge register (top, lane 0 res_peak1 to u_merge.point_peak1): +8.51 ns in the one clk_half cycle,
  of which 5.7 ns are wires and the lane select across the north band.

## Checks

- check_placed.tcl, func and shift: clean (no unmatched constraint, no unconstrained endpoint, placement legal,
  macros inside the core and apart, every supply pin on VDD or VSS, check_power_grid on both nets).
- check_placed.tcl on the top: clean but for scan_out[0] to [3], unconstrained until the lanes' chains exist (the
  lane views have no arc to the lanes' tied scan_out yet).
- check_floorplan.py: both levels pass. The bad settings are refused with three FAIL lines.
- signoff --early: hsd PARTIAL (lock, constrained, exceptions, sdc pass). hsd_lane fails only sdc, because
  signoff/hsd_lane.toml gives no [[timing.port]] for the lane ports. With the entries below added to a scratch copy
  of that file, the lane is PARTIAL too.

Lane port entries derived from the top's timing (the SDC already uses these values):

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
    name = ["stat_*", "scan_out[0]", "scan_out[1]"]
    modes = ["func"]
    output_ns = [0.0, 4.31]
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

How the lane budgets were derived: a lane input from the top's clk_core registers (configuration, sequencer, reset
release) or from a tap port (3.5 ns at the top) crosses up to 3.5 mm of band, so half the period (4.31 ns) is left
outside. The edge link runs register to register between neighbours across a 30 um channel or the centre; the
sender and the receiver each keep 40% (5.172 ns outside), which leaves 1.7 ns for the top's wire. Results and status
go north to the merge, half of the clk_half period outside. Scan ports follow the chain order of hsd.sv: chains 0 and 1
on clk_core, 2 and 3 on clk_half.

## Findings along the way

- ORFS erases FOOTPRINT_TCL before io_placement, which then re-placed every lane pin at random (stat_* on the south
  edge, scan_out on the west). Pins are now placed FIXED, which place_pins leaves alone.
- After scan_replace the SCE and SCD pins were open, 3,514 endpoints unconstrained. SCE now takes scan_enable and SCD
  its own flop's Q until the chains are stitched.
- Endpoints reached only by a max_delay port (scan enables) still count as unconstrained in check_setup. A zero input
  delay on the static and asynchronous ports gives them a clock; signoff then reports them as "timed by set_max_delay
  alone".
- global_connect skips dont_touch cells (ODB-0383): the spares are now connected before they are held, and a
  post-placement global_connect connects the repair buffers.
- Spare flops with a tied clock fail signoff's constrained check (registers clocked in no mode). They now hang on the
  clock net with the most flops.
- Lane views from the placed lane had a 12.6 ns clock tree path (one port buffer drives 2,076 clock pins), so the
  views are taken after a lane clock tree: 1.84 to 2.07 ns on clk_core, 1.56 to 1.75 ns on clk_half.
- write_timing_model names every view's library after the cell, so the top's fast and typ views were dropped as
  duplicates (STA-1140). Each view now gets its own library name.
- The bloated lane abstract obstructed TopMetal1, and the top's routability mode saw 59% of its tiles overflowed. The
  abstract now leaves TopMetal1 to the lane's straps (its pins), and the top places without the routability mode.
- clk_half and clk_qtr latencies trace clk_core -> CLK -> GCLK only: the ICG's Liberty has no arc from GATE to GCLK,
  so no -combinational master clock is needed on these gates.

## Open

- Chains are not stitched; SCD is tied to its own Q. Lockup latches and the top's chains 4 to 7 are to come.
- No timing repair after the clock tree yet (SKIP_CTS_REPAIR_TIMING = 1, no POST_CTS_TCL re-reading the SDC).
- The lane abstract comes from 4_cts and placement-estimated parasitics; views from the routed lane replace it.
- The top's own clock tree, the H along the south band and the balance against the lanes' 1.8 to 2.1 ns are not built.
- PDN-0110 at the top: 23 TopVia2 between the top's TopMetal1 channel straps and TopMetal2 are not inserted where a
  strap narrowed beside a lane; the grid still connects (check_power_grid clean).
- Routing, IR drop and the 2.0% / 1.0% split are not run.
