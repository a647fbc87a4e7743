# Nisava-HSD

Nisava-HSD is the chromatic-confocal hyperspectral decoder of an area
confocal camera controller. It takes the four 12-bit taps of a 2048 x 1536
sensor with a 4 x 4 spectral mosaic, corrects and corner-turns each
stripe in one of four lane partitions, co-registers the 16 bands by
bilinear interpolation, fits the two strongest spectral peaks, maps both
to height through a calibration curve, forms the thickness between them,
and sends one 64-bit result per point on a valid/ready stream. It is built
in IHP SG13G2 for 116 MHz at the slow corner (1.08 V, 125 C): four hardened
copies of `hsd_lane` (four 512 x 64 SRAMs each) around the top `hsd` (two
1024 x 32 SRAMs), with `clk_half` and `clk_qtr` from an on-block divider
and an asynchronous AHB-Lite register port.

![hsd routed](doc/images/hsd_routed.png)

The routed top: the four lanes (grey, west to east) with a 30 um channel
at each side, the two calibration macros in the centre, the divider,
sequencer and bridge at the south centre and the merge, FIFO and AHB slave
at the north. The routed lane is
[doc/images/hsd_lane_routed.png](doc/images/hsd_lane_routed.png): banks at
its north and south edges facing the logic band, the stack capture
registers (orange) along their pin rows. Both pictures are drawn by
`scripts/layout_picture.py` from the final databases of the runs named
below.

**Status.** Release 1.1 (`237699e`) is the last release: lane run 9 and
top run 10 give `SIGNOFF PASS` at both levels in whole and release runs,
with every own check, rebuilt by one `make signoff` from a clean clone
([runs/release.rst](runs/release.rst)). `main` holds release 1.2's power
and area recovery and, on top of it, the repair of three frame faults
(below). Both levels of that build are signed off, but the release runs
of 1.2 (`signoff run --release`, `make handoff` and the release record)
have not been run, so no release newer than 1.1 exists.

## Frame fault repair (lane run 16, top run 16)

Three faults of the frame handling gave wrong result words with no status
bit on the RTL of release 1.2 as laid out in runs 15
([runs/frame_repair.rst](runs/frame_repair.rst)):

- A misplaced start of frame let the new frame's strip 0 overwrite ring
  slot 0 while the strip in progress still read it. The lane now ends
  that strip at its own misplaced start of frame, and the merge drops
  rounds with lanes missing.
- After a dropped or cut frame, a lane's report of the old frame's last
  strip counted as strip 0 of the next frame. Reports within 64 cycles of
  the lane's start of frame are no longer counted after the counts are
  cleared.
- `FRAME`, `INDEX` and `PEAK_MIN` were copied from the AHB registers up to
  48 `clk_core` cycles after the `CTRL` write. They are now taken at the
  `CTRL` write that sets `ENABLE`, into `hclk` run copies under a
  four-phase enable handshake.

The RTL changed at `cc61a13`, and both levels were built again from an
empty build folder. Three flow faults showed on the way and are fixed, so
the signed-off build is on the flow of `f83d80a`: global route of the top
stopped on a non-default rule of the `hclk` tree over a calibration
macro's edge (the `hclk` tree now has none); the lane's views had been
written with no wire delay inside the lane, because the views session's
extraction was not annotated (the lane's latency and clock-to-output read
about 0.45 ns and 0.6 ns short at the slow corner); and the gap fill left
the top's row segments in its channels and bands empty but one per height,
which the top's `drc` showed as 18 well and implant markers. No ECO or
metal-change script of the earlier layout is carried over: both levels'
ECO stages are part of the flow and ran again.

The frame testbench `tb/hsd_frame_tb.sv` and the lane's
`tb/hsd_lane_frame_tb.sv` (`scripts/frame_check.sh`, seven runs) fail on
the RTL before the repair and pass after it, and five deliberate faults
in `tests/faults/` are caught by them under `signoff`'s `faults` check.
The specification now gives a minimum reset length of 110 ns, and the
reset runs of `tb/hsd_reset_tb.sv`, which `scripts/gen_reset_bench.sh`
writes from the locked bench, use it. The locked benches `tb/hsd_tb.sv`,
`tb/hsd_phase_tb.sv` and `tb/hsd_xprop_tb.sv` keep release 1.1's 80 ns.

Figures of lane run 16 and top run 16, one build from the RTL of
`cc61a13` and the flow of `f83d80a` (records up to the commit that carries
this text), from the whole sign-off runs recorded in `runs/signoff.csv` and
the own checks on the same databases:

| target | measured | source |
|---|---|---|
| lane sign-off | `SIGNOFF PASS hsd_lane`, 30 checks; setup +0.716 ns, hold +0.059 ns | whole `signoff run --record` |
| top sign-off | `SIGNOFF PASS hsd`, 31 checks; setup +0.106 ns, hold +0.054 ns | whole `signoff run --record` |
| lane power (release 1.2 goal 26.5 mW) | 14.11 mW | lane sign-off |
| block power (release 1.2 goal 114 mW) | 63.66 mW | top sign-off |
| placed standard cells (release 1.2 target 120,000) | 107,099: 24,145 a lane, 10,519 top | `scripts/size_report.py` |
| flat timing | passes: setup +0.015 ns slow (tap input into lane 1), hold +0.033 ns fast, both modes | own check |
| clock check (5.1 ns, 0.7 ns, lane window) | passes: insertion 3.448 ns, spread 0.469 ns, crossing skew -0.674 ns slow | own check |
| scan, phase and registers on the final netlists, four-state, deliberate faults | pass | own checks |
| lane utilization (53% +- 2) | 49.9% in the frozen outline: open, in `signoff/pending` | own check |
| function | frame, register, seam and reset runs pass on the RTL; mutants: top one survivor, lane five, each with its reason in [runs/function.rst](runs/function.rst) | CI, sign-off |

The own checks' report is
[runs/reports/own_checks_run16.txt](runs/reports/own_checks_run16.txt).

![hsd run 16](doc/images/hsd_routed_run16.png)

Top run 16 (left to right: lanes 0 to 3, the calibration macros in the
centre). Lane run 16 is
[doc/images/hsd_lane_routed_run16.png](doc/images/hsd_lane_routed_run16.png).

## Release 1.2 work on main

Release 1.2 is the block's first power and area recovery, with the
function, ports, outline and floorplan of release 1.1:

- Clock gates behind `hsd_clock_gate`, test enable `scan_enable`: 56 in a
  lane over 2,752 of its 3,643 flops (each coefficient, edge-ring word,
  window stack and bank's capture registers) and 28 in the top over 1,281
  flops (each FIFO entry, AHB register and bridge hold group), with the
  recirculating multiplexers taken out. The reason is release 1.1's power
  report, read in [runs/recovery.rst](runs/recovery.rst).
- The register bench for DR13 (`scripts/registers_check.sh`) and the lane
  seam bench. The register bench found that AHB writes to 0x300 to 0x3FC
  reached lanes 0 and 1, against `doc/interface.rst`; the decode is fixed.
- Flow: the lane's tree from `sg13g2_buf_4`/`buf_8`, the lane outline
  frozen at release 1.1's, gated groups balanced to their clock's ungated
  registers, shared tie cells (at most 8 pins within 32 um), decaps placed
  before detailed routing, antenna values on the pins of the lane and
  hand-off abstracts, the top's hold repair at 0.05 ns with its output
  ports left to the ECO stage ([runs/flow_cells.rst](runs/flow_cells.rst)),
  the lane's ECO in pin name order, and the top's `clk_qtr` tree with its
  FIFO subtrees built again and its local root matched on the extraction
  ([runs/recovery.rst](runs/recovery.rst)).
- The clock check reports every gated sink against 5.1 ns, and flat timing
  the lane result to merge path (DR14).

Runs 14 and 15 (flow of `c5fd65f`, RTL before the repair) had given
`SIGNOFF PASS hsd_lane`, 20 passing top checks in an `--only` run, 63.82 mW
for the block and 109,391 placed cells; their records are in
[runs/recovery.rst](runs/recovery.rst).

## RTL freeze

The RTL is frozen at commit `7597bde`, after the last changes that the
layout runs and the second review of the plan called for (DR10 to DR12 in
[doc/design_review.rst](doc/design_review.rst)). A later change to `rtl/`
needs a reason from a report, a review or a failing test, given in its
commit and in `runs/`. Coverage and mutants run in CI on every landing.
Since then the RTL has changed for release 1.2's clock gates (the power
report, [runs/recovery.rst](runs/recovery.rst)) and for the three frame
faults (failing tests, [runs/frame_repair.rst](runs/frame_repair.rst)).


## Targets and results of release 1.1

Figures of release 1.1's final build, lane run 9 and top run 10 (flow of `636286d`,
RTL of `7597bde`), from the whole sign-off runs recorded in
`runs/signoff.csv` and the own checks on the same databases. The records
are [runs/closure.rst](runs/closure.rst) and
[runs/release.rst](runs/release.rst); [runs/](runs/runs.rst) lists every
run. Timing is `signoff`'s, with extracted parasitics, 5% OCV and
sign-off's RC scaling, the top timed on the lane's Liberty views of the
same build.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at least 28,901,376 points/s | 29,002,320 points/s | bench `workload` |
| lane setup | not negative | +0.299 ns (functional, slow) | lane sign-off, run 9 |
| lane hold | not negative | +0.017 ns (fast), +0.193 ns (slow) | lane sign-off, run 9 |
| top setup | not negative | +1.522 ns (functional, slow) | top sign-off, run 10 |
| top hold | not negative | +0.101 ns (fast, `scan_out[4]` in shift), +0.115 ns (fast, functional), +0.355 ns (slow) | top sign-off, run 10 |
| electrical | Liberty and SDC limits | both levels pass; top worst slew 0.449 ns against 0.595 ns at a calibration macro address | sign-off |
| routing, DRC, antenna | no marker | both levels pass | sign-off |
| LVS | clean | both levels pass | sign-off |
| static IR drop | 2.0% lane, 1.0% top | 0.090% lane, 0.047% top | sign-off |
| die area | at most 2.03 mm2 lane, 10.45 mm2 top | 2.013 mm2 (1,638.72 x 1,228.50 um), 10.365 mm2 (7,637.76 x 1,357.02 um) | sign-off goals |
| insertion delay | at most 5.1 ns, hclk 3.0 ns | 3.42 ns (clk_qtr, slow), hclk 1.13 ns | `make clock-check` |
| skew within a domain | at most 0.7 ns | clk_core 0.33, clk_half 0.36, clk_qtr 0.26, hclk 0.10 ns (slow) | `make clock-check` |
| skew at ratio-clock crossings | at most 0.7 ns | 0.38 ns slow, 0.26 ns fast | `make clock-check` |
| lane clock window | clk_half within 0.25 ns of clk_core at the lane pins, of which 0.07 ns OCV (nominal 0.18 ns) | slow +0.067, +0.067, -0.051, -0.043 ns (lanes 0 to 3), fast -0.018 to +0.031 ns | `make clock-check` |
| flat timing | not negative | setup +0.702 ns slow; hold +0.288 ns slow, +0.077 ns fast, both modes | `make flat-timing` |
| lane utilization | 53% | 52.8% placed | `make utilization` |
| channels between lanes | at most 40 um | 30 um at the ends, 40 um lane to centre | `make utilization` |
| lane cells (estimate 18,000) | INTERPOLATORS 2 to 4, nearest 18,000 | 22,386 at synthesis (n = 2), 30,608 placed | sign-off, `scripts/size_report.py` |
| top cells (estimate 12,000) | limit 24,000 | 10,088 at synthesis, 16,123 placed | sign-off, `scripts/size_report.py` |
| divider phase | fixed phase from reset | passes on RTL and on the final netlists | `scripts/phase_check.sh` |
| scan shift | every chain | passes on both final netlists (4 lane and 8 top chains) | `scripts/scan_check.sh` |
| mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 20 of 20; lane 28 of 30 and 16 of 20 | sign-off |
| coverage | 90% of lines and branches | top 99.72% and 97.81%; lane 100% and 100% | sign-off |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hsd.sv` and `hsd_lane.sv` are the two levels |
| `model/` | bit-exact reference model and the generators of `tests/cases/` |
| `tb/` | top-level testbench (locked) and its generated copy with 110 ns resets, the register, lane seam and frame fault benches, the divider phase bench, the four-state check and the scan shift bench |
| `tests/cases/` | generated bench inputs and expected results; `tests/faults/` deliberate faults that the own checks must catch |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library: `common/`, and per block setup, floorplan, pins, macros, power grid, clock and ECO files |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks, CI and sign-off drivers |
| `doc/` | [specification](doc/plan.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst), [verification](doc/verification.rst) |
| `runs/` | [run table](runs/runs.rst), records and `signoff.csv` |

## Use

The tools are those installed on the machine: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts, OpenSTA, Verilator, Icarus Verilog,
KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off and is required. Nothing else
is installed by the project.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks (design, bench, coverage, mutants) at both levels, the lane through global placement with its checks, `signoff --early` at both levels, the phase, register, frame and four-state checks, each with its deliberate fault, and the generated reset bench against its generator |
| `make lane`, `make top` | each level to GDS; the lane also writes its abstract and timing views, one corner a session |
| `make lane-route`, `make top-route` | a level through clock tree, global and detailed route and the ECO stage (at the top also the trunk trim) |
| `make signoff` | both levels to GDS, `signoff run` on each, then flat timing, clock insertion and skew, utilization and channels, scan shift on both final netlists, the phase check on the final netlists and the four-state check, and the deliberate faults of the final-layout checks (hours, outside CI) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and resolved SDC of both modes, for the block and the lane, in `build/handoff/` |
| `make check-floorplan` | both placed levels against the floorplan and scan targets |
| `make capture-report` | clock spread over the lane's 256 stack capture registers and the capture paths' slack per corner (DR3) |
| `make handoff-catches`, `make own-checks-catch` | the deliberate faults that the view comparison and the final-layout checks must catch |

`build/` holds every result and is not committed. Each flow stage reruns
only when the content of its inputs changes.

## Hand-off

`make handoff`, after `make signoff`, writes the integrator's views into
`build/handoff/` from the final databases: the GDS of the block, its LEF
abstract with the TopMetal1 straps as supply pins, Liberty at the slow,
typical and fast corners (latest and earliest arcs, `out_clk` as a clock
generated from `clk_core`), the netlist with the antenna diodes, SPEF per
corner, and the SDC of both modes, and the same LEF and Liberty for the
lane. `scripts/compare_views.sh` then times the block's Liberty model
against flat timing of the final netlists at the tap, result stream and
AHB-Lite ports and fails past its tolerance (`VIEWS PASS` on the final
build). [doc/integration.rst](doc/integration.rst) holds the integration
notes and [runs/handoff.rst](runs/handoff.rst) the hand-off runs.

## Open items

`signoff/pending` lists one item: the lane utilization, which the frozen
outline of release 1.2 and the floorplan check's 53% +- 2 cannot both meet
(49.9% placed). The block's power goal passed in top run 16's whole
sign-off and left the list. The release runs of 1.2 (`signoff run
--release`, `make handoff`, the release record) have not been run on this
build.

- Flat setup at the slow corner is +0.015 ns, on `tap1_data[0]` into lane 1
  through a 2 ns hold delay cell that the tree stage's hold repair put
  behind the port with both corners loaded; the path keeps about 1.3 ns of
  hold slack at the fast corner. Repairing hold one corner a session in the
  tree stage, as the ECO stage already measures it, would free that margin.
- The worst crossing skew is -0.674 ns at the slow corner, from
  `u_bridge.core_enable` (clk_core) to the clock pin of the clk_qtr gate of
  `qtr_index`, 0.026 ns inside the limit.
- The trunk trim (`flow/hsd/trunk_trim.tcl`) measures and moves the lanes at
  the slow corner only, with a step of 0.148 ns taken from top run 9. The
  fast corner is judged afterwards by the ECO stage's measurement and the
  own clock check (-0.017 to +0.022 ns on top run 16).
- The trim's routing steps repeat those of `flow/common/eco.tcl`, which the
  lane's stage stamps also read; sharing them would rebuild the lane.
- The lane views of builds before run 16 were written by a session whose
  extraction was not annotated on this machine; whether the earlier builds'
  views had the same gap was not checked, since their logs are gone.
