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

**Status: release 1.1, both levels signed off, every own check passes.**
Lane run 9 and top run 10, one build from the RTL of `7597bde` and the
flow of commit `636286d`, give `SIGNOFF PASS hsd_lane` and
`SIGNOFF PASS hsd` in whole `signoff run`s, and `SIGNOFF PASS` in the
release runs (`signoff run --release`) of both levels on the same
build. The project's own checks pass on the same databases: flat timing of
both levels' final netlists in both modes at both corners, clock insertion,
skew and the lane clock window, utilization and channels, scan shift, the
phase check on the final netlists and the four-state check.
`signoff/pending` is empty. The whole of it was also rebuilt and signed
off by one `make signoff NUM_CORES=8` from a clean clone of `636286d`,
which passed at both levels with every own check and deliberate fault and
reproduced the recorded figures ([runs/release.rst](runs/release.rst)).

## Release 1.2, in progress

Release 1.2 is the block's first power and area recovery, with the
function, ports, outline and floorplan of release 1.1. Release 1.1 stays
the last release until 1.2 passes, and builds from its commit `237699e`.
What has landed, on `main`:

- Clock gates behind `hsd_clock_gate`, test enable `scan_enable`: 56 in a
  lane over 2,752 of its 3,643 flops (each coefficient, edge-ring word,
  window stack and bank's capture registers) and 28 in the top over 1,281
  flops (each FIFO entry, AHB register and bridge hold group), with the
  recirculating multiplexers taken out. Lane synthesis fell from 22,386 to
  18,310 cells. The reason is release 1.1's power report, read in
  [runs/recovery.rst](runs/recovery.rst).
- The locked testbench passes at both levels on the RTL, with coverage and
  mutants (top 30 of 30 and 20 of 20). The register bench for DR13
  (`scripts/registers_check.sh`) and the lane seam bench are new. The
  register bench found that AHB writes to 0x300 to 0x3FC reached lanes 0
  and 1, against `doc/interface.rst`; the decode is fixed.
- Flow: the lane's tree from `sg13g2_buf_4`/`buf_8` instead of `buf_16`
  everywhere, the lane outline frozen at release 1.1's, gated groups
  balanced to their clock's ungated registers, shared tie cells (at most 8
  pins within 32 um), decaps placed before detailed routing, antenna
  values on the pins of the lane and hand-off abstracts, and the top's
  hold repair at 0.05 ns with its output ports left to the ECO stage
  ([runs/flow_cells.rst](runs/flow_cells.rst)). The lane's ECO mends hold
  at register inputs on the extraction, in pin name order, so that a clean
  repeat builds the same lane.
- The top's `clk_qtr` tree: the output FIFO's entry subtrees are built
  again after the tree (two levels of `sg13g2_buf_16` in place of the tree
  builder's eight), the local root is matched by the midpoint of its sinks
  and gate clock pins and matched again on the extraction of the routed
  top, and the calibration macros hang on a register leaf
  ([runs/recovery.rst](runs/recovery.rst), top runs 14 and 15).
- The clock check reports every gated sink against 5.1 ns, and flat timing
  the lane result to merge path (DR14).

Figures of release 1.2 so far, from lane run 15 and top run 15 (flow and
RTL of `c5fd65f`, which `main` builds unchanged; records up to the commit
that carries this text; [runs/recovery.rst](runs/recovery.rst)). Neither
is the release build: that is one `make signoff` from a clean checkout,
still to come.

| target | release 1.2 | measured | source |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | `SIGNOFF PASS hsd_lane`, 30 checks, setup +0.541 ns, hold +0.054 ns | whole `signoff run`, lane run 15 |
| lane power | at most 26.5 mW | 14.22 mW (release 1.1: 38.07) | lane sign-off, run 15 |
| top sign-off | SIGNOFF PASS | open: `SIGNOFF PARTIAL`, 20 checks pass in an `--only` run, `levels` and `lvs` among them (setup +0.235 ns, hold +0.027 ns); routing, drc, rtl, the bench groups and a whole run in one build with the lane's not yet done | top run 15 |
| block power | at most 114 mW | 63.82 mW: top 6.93 mW and 4 x 14.22 mW (release 1.1: 162.5), not yet in a whole run | top `--only` run, run 15 |
| placed cells | at most 120,000 | 109,391: 24,774 a lane, 10,295 top (release 1.1: 138,555) | `scripts/size_report.py`, runs 15 |
| flat timing | not negative | setup +0.055 ns slow (port `tap2_data[7]` into lane 2); hold +0.144 ns slow, +0.018 ns fast, both modes | `make flat-timing`, runs 15 |
| clock check | insertion 5.1 ns, skew 0.7 ns, lane window | passes: insertion 3.733 ns (clk_qtr), spread 0.579 ns (clk_core), crossing skew +0.666 ns slow, +0.331 ns fast | `make clock-check`, runs 15 |
| own checks | pass | scan (both levels), phase, DR13 registers on the final netlists and four-state passed on runs 14 and 13; not yet run on runs 15 | own checks |
| lane utilization | 53% +- 2 | 49.9% placed in the frozen outline: open, listed in `signoff/pending` | lane run 11 (same placement as 14 and 15) |

Lane run 14 and top run 13 (flow of `9d62fd1`) gave SIGNOFF PASS
`hsd_lane` in a whole run and 20 passing top checks in an `--only` run
(63.87 mW for the block, 109,826 placed cells), but the clock check failed
on top run 13: `clk_qtr` spread 1.173 ns and a crossing skew of -1.240 ns
at a FIFO gate's clock pin. Top run 14 built the top's trees with buffers
200 um apart, which shortened the FIFO subtrees but still missed the
crossing skew (-0.984 ns) and broke the fanout and typical clock-slew
limits in its whole sign-off; top run 15 keeps 100 um and builds the FIFO
subtrees itself. Still to come for release 1.2: the top's whole sign-off
in one build with the lane's, the clean `make signoff`, the release runs
and `make handoff`. The layout of lane run 14 is
[doc/images/hsd_lane_routed_run14.png](doc/images/hsd_lane_routed_run14.png)
(lane run 15 differs from it only in the ECO's delay cells) and of top run 15
[doc/images/hsd_routed_run15.png](doc/images/hsd_routed_run15.png).

## RTL freeze

The RTL is frozen at commit `7597bde`, after the last changes that the
layout runs and the second review of the plan called for (DR10 to DR12 in
[doc/design_review.rst](doc/design_review.rst)). A later change to `rtl/`
needs a reason from a report, a review or a failing test, given in its
commit and in `runs/`. Coverage and mutants run in CI on every landing.

## Targets and results

Figures of the final build, lane run 9 and top run 10 (flow of `636286d`,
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
| `tb/` | top-level testbench, the register and lane seam benches, the divider phase bench, the four-state check and the scan shift bench |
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
| `make ci` | the test command: function checks (design, bench, coverage, mutants) at both levels, the lane through global placement with its checks, `signoff --early` at both levels, the phase and four-state checks, each with its deliberate fault |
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

`signoff/pending` lists release 1.2's open targets: the block's power
goal, met at 63.82 mW in top run 15's `--only` run but not yet in a
whole top sign-off run in one build with its lane, and the lane
utilization, which the frozen outline and the floorplan check's 53% +- 2
cannot both meet (49.9% placed). The clock check passes on top run 15 and
left the list, as did the lane's power goal and the placed-cell target.
Release 1.1's final build had no open item.

- The worst crossing skew of top run 15 is +0.666 ns at the slow corner,
  from `u_clocks.qtr_released` (clk_core) to `u_bridge.qtr_alive`
  (clk_qtr), 0.034 ns inside the limit: the trim of `clk_qtr` on the
  extraction moved its ungated registers with its FIFO, while the top's
  earliest clk_core registers stay at 2.98 ns.
- The trunk trim (`flow/hsd/trunk_trim.tcl`) measures and moves the lanes at
  the slow corner only, with a step of 0.148 ns taken from top run 9. The
  fast corner is judged afterwards by the ECO stage's measurement and the
  own clock check, which read -0.045 to +0.031 ns on top run 10.
- The trim's routing steps repeat those of `flow/common/eco.tcl`, which the
  lane's stage stamps also read; sharing them would rebuild the lane.
