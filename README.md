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

![hsd routed](doc/images/hsd_routed_run18.png)

The routed top of run 18: the four lanes (grey, west to east) with a 30 um
channel at each side, the two calibration macros in the centre, the
divider, sequencer and bridge at the south centre and the merge, FIFO and
AHB slave at the north. The routed lane of run 17 is
[doc/images/hsd_lane_routed_run17.png](doc/images/hsd_lane_routed_run17.png):
banks at its north and south edges facing the logic band, the stack
capture registers (orange) along their pin rows. Both pictures are drawn
by `scripts/layout_picture.py` from the final databases.

**Status.** Release 1.1 (`237699e`) is the last release. `main` holds
release 1.2: the power and area recovery and the frame handling described
below. Both levels of its build give `SIGNOFF PASS` in whole runs: lane
run 17 (its sign-off repeated on `44d753f`) and top run 18. The design is
not signed off, because one of the project's own checks, lane
utilization, fails and stands in `signoff/pending` (Open items). The
release runs of 1.2 (`signoff run --release`, `make handoff` and the
release record) have not been run, so no release newer than 1.1 exists.

## Release 1.2 on main

Release 1.2 has the ports, outline and floorplan of release 1.1.

- Clock gates behind `hsd_clock_gate`, test enable `scan_enable`: 56 in a
  lane over 2,752 of its 3,643 flops (each coefficient, edge-ring word,
  window stack and bank's capture registers) and 28 in the top over 1,281
  flops (each FIFO entry, AHB register and bridge hold group), with the
  recirculating multiplexers taken out
  ([runs/recovery.rst](runs/recovery.rst)).
- Frame handling ([doc/plan.rst](doc/plan.rst), Strip sequencing and
  Bridge; [doc/interface.rst](doc/interface.rst), Tap stream and Enable):
  - A lane ends its strip in progress at its own misplaced start of frame.
    It takes no strip start at the end of that superpixel period, with or
    without `seq_first`, and after it only a start with `seq_first`. The
    merge drops rounds with lanes missing, so every point that is sent
    belongs to its own frame.
  - After the strip counts are cleared for a new frame, a lane's strip
    report within 64 cycles of its start of frame is not counted.
  - `FRAME`, `INDEX` and `PEAK_MIN` are taken at the `CTRL` write that sets
    `ENABLE`, into `hclk` run copies under a four-phase handshake of their
    own. `ENABLE` crosses as a separate level, so the decoder stops at the
    third `clk_core` edge after a clear (the fourth when the synchronizer
    resolves late), however the `CTRL` writes are spaced. A start of frame
    is taken when it arrives at least 20 cycles after `ENABLE` is set and
    at least 53 cycles after it was last cleared.
- Register decode: AHB writes to 0x300 to 0x3FC reach no lane.
- Flow: the lane's tree from `sg13g2_buf_4`/`buf_8`, the lane outline
  frozen at release 1.1's, gated groups balanced to their clock's ungated
  registers, shared tie cells (at most 8 pins within 32 um), decaps placed
  before detailed routing, antenna values on the pins of the lane and
  hand-off abstracts, the top's hold repair at 0.05 ns with its output
  ports left to the ECO stage ([runs/flow_cells.rst](runs/flow_cells.rst)),
  the lane's ECO in two rounds, the top's `clk_qtr` tree with its FIFO
  subtrees built again and its local root matched on the extraction
  ([runs/recovery.rst](runs/recovery.rst)), no non-default rule on the
  `hclk` tree, lane views written from an annotated extraction (checked,
  FLW-0995), gap fill in every row segment, and each input's hold chain
  placed beside the pins that it feeds, at a lane's own pin
  ([runs/tap_hold.rst](runs/tap_hold.rst)). Every ECO is a stage of
  the flow; there is no stand-alone ECO or metal-change script.
- Tests: the register bench for DR13 (`scripts/registers_check.sh`), the
  lane seam bench, and the frame benches `tb/hsd_frame_tb.sv` and
  `tb/hsd_lane_frame_tb.sv` (`scripts/frame_check.sh`, nine runs, with
  seven deliberate faults in `tests/faults/`). Every reset of the benches
  is held for 110 ns, the specification's minimum.

Figures of lane run 17 and top run 18, one build from the RTL of
`6c71780`: the lane on the flow of `6bf4045`, and the top from its tree
stage on the flow of `44d753f`, where the lane's tree database comes out
the same byte for byte. They come from the whole sign-off runs recorded in
`runs/signoff.csv` and from the own checks on the same databases (records
in [runs/tap_hold.rst](runs/tap_hold.rst) and
[runs/frame_repair.rst](runs/frame_repair.rst), figures up to the commit
that carries this text):

| target | measured | source |
|---|---|---|
| lane sign-off | `SIGNOFF PASS hsd_lane`, 30 checks; setup +0.747 ns, hold +0.059 ns (run on `6bf4045`, repeated on `44d753f` with the same figures) | whole `signoff run --record` |
| top sign-off | `SIGNOFF PASS hsd`, 31 checks; setup +1.553 ns, hold +0.038 ns | whole `signoff run --record` |
| lane power (release 1.2 goal 26.5 mW) | 14.19 mW | lane sign-off |
| block power (release 1.2 goal 114 mW) | 63.77 mW | top sign-off |
| placed standard cells (release 1.2 target 120,000) | 107,154: 24,126 a lane, 10,650 top | `scripts/size_report.py` |
| flat timing (not negative) | passes: setup +0.742 ns slow, +2.750 ns fast; hold +0.126 ns slow, +0.013 ns fast (functional); shift mode setup +3.066 ns slow, hold +0.013 ns fast | own check |
| clock check (5.1 ns, 0.7 ns, lane window) | passes: insertion 3.845 ns (`clk_qtr`, slow), `hclk` 1.543 ns; spread 0.510 ns; crossing skew +0.679 ns slow; lane windows -0.063 to -0.046 ns slow | own check |
| scan on both final netlists, phase and registers on the final netlists, four-state | pass (the four-state tie bench `tb/hsd_tie_tb.sv` came after run 18 and passes on the same RTL in CI) | own checks |
| lane utilization (53% +- 2) | 49.9% in the frozen outline: open, in `signoff/pending` | own check |
| deliberate faults of the final-layout checks | all caught | `make own-checks-catch` |
| frame runs | nine runs pass, 338,264 words compared; seven deliberate faults caught | `scripts/frame_check.sh`, sign-off `faults` |
| mutants | top 86.7% and 90.0% in control (survivors 20 and 102); lane 93.3% and 85.0% (survivors 1, 20, 108 and 110) | sign-off, reasons in [runs/function.rst](runs/function.rst) |

The own checks' report is
[runs/reports/own_checks_run18.txt](runs/reports/own_checks_run18.txt).

## RTL freeze

The RTL was frozen at commit `7597bde` for release 1.1 (DR10 to DR12 in
[doc/design_review.rst](doc/design_review.rst)). A change to `rtl/` needs
a reason from a report, a review or a failing test, given in its commit
and in `runs/`. Release 1.2 changed it for the clock gates (the power
report, [runs/recovery.rst](runs/recovery.rst)) and for the frame handling
(failing tests, [runs/frame_repair.rst](runs/frame_repair.rst)). Coverage
and mutants run in CI on every landing.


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
| `tb/` | top-level testbench (locked), the register, lane seam and frame benches, the divider phase bench, the four-state benches (control outputs after reset, `scan_out` tied low in the RTL) and the scan shift bench |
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
| `make ci` | the test command: function checks (design, bench, coverage, mutants) at both levels, the lane through global placement with its checks, `signoff --early` at both levels, the phase, register, frame and four-state checks, each with its deliberate fault |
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
AHB-Lite ports and fails past its tolerance (`VIEWS PASS` on release
1.1's build; not run on lane run 17 and top run 18).
[doc/integration.rst](doc/integration.rst) holds the integration notes and
[runs/handoff.rst](runs/handoff.rst) the hand-off runs.

## Open items

`signoff/pending` lists the project's own checks that fail on this
build; `signoff` itself passes at both levels.

- Lane utilization: the frozen outline of release 1.2 and the floorplan
  check's 53% +- 2 cannot both be met (49.9% placed).
- The top's hold repair after the tree runs with both corners loaded.
  Without its cells, 53 of the 173 pins on which its chains end read
  0.22 to 0.38 ns worse at the fast corner than with the fast corner alone.
  These pins lie on the divided clocks, and 50 of them need no cell with
  the fast corner alone. Flat timing and sign-off pass with these cells in
  place. The global-route stage's stock repair, also with both corners
  loaded, puts 389 delay cells in front of `out_data` and `out_valid`.
  Neither is changed. Neither fails a check. A hold repair one corner a
  session at the tree stage would need either a session with the fast
  corner alone, which no longer guards slow setup, or the ECO stage's
  per-corner lists brought forward to the tree
  ([runs/tap_hold.rst](runs/tap_hold.rst)).
- The release runs of 1.2 (`signoff run --release`, `make handoff`, the
  release record) have not been run on this build.
- The trunk trim (`flow/hsd/trunk_trim.tcl`) measures and moves the lanes at
  the slow corner only, with a step of 0.148 ns taken from top run 9. The
  fast corner is judged afterwards by the ECO stage's measurement and the
  own clock check.
- The trim's routing steps repeat those of `flow/common/eco.tcl`, which the
  lane's stage stamps also read; sharing them would rebuild the lane.
