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

**Status: not signed off.** Both levels are routed to GDS and have been through `signoff
run`. In the lane's whole run every check that had finished passes but
hold and capacitance at one bank's pins and the minimum-area markers of a
flow fault since fixed, which DRC also reports as minimum-area markers,
with two Metal2 spacing markers besides (the first build's DRC was clean). The top's run was still in its later checks (DRC, LVS,
IR drop, gate-level simulation) when these figures were taken, with setup
and hold met in the functional mode and a list of misses in
`signoff/pending`. The own clock check finds the insertion delays within
their limits but two skews over 0.7 ns. See Open items.

## RTL freeze

The RTL is frozen at commit `7597bde`, after the last changes that the
layout runs and the second review of the plan called for (DR10 to DR12 in
[doc/design_review.rst](doc/design_review.rst)). A later change to `rtl/`
needs a reason from a report, a review or a failing test, given in its
commit and in `runs/`. Coverage and mutants run in CI on every landing.

## Targets and results

RTL of commit `7597bde` (frozen). The lane's figures are from its third
whole `signoff run` (flow of commit `8420296`, records in
[runs/lane_signoff.rst](runs/lane_signoff.rst)); the top's are from its
first whole run on the same lane, with the top routed on the views of the
lane's previous build (same pins and floorplan) and the final lane GDS
merged ([runs/top_clock_route.rst](runs/top_clock_route.rst)). Timing is
`signoff`'s, with extracted parasitics, 5% OCV and sign-off's RC scaling;
the top is timed on the lane's Liberty views. [runs/](runs/runs.rst)
records each run.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 28,901,376 points/s | 29,002,320 points/s | bench `workload` |
| lane setup, functional, slow / fast | not negative | +1.066 / +2.728 ns | lane sign-off run 3 |
| lane hold, functional | not negative | -0.118 ns slow, -0.088 ns fast, at 3 and 10 bank data pins (open) | lane sign-off run 3 |
| top setup, functional, slow / fast | not negative | +1.126 / +4.977 ns | top sign-off run 1 |
| top hold, functional, slow / fast | not negative | +0.942 / +0.326 ns; shift -0.041 ns at `scan_out[4]` (open) | top sign-off run 1 |
| routing | no DRC marker | lane: DRC clean in run 1; run 3 has the minimum-area markers of the ECO fault and 2 Metal2 spacing markers (open); top: DRC not finished | runs 1 to 3 |
| static IR drop | 2.0% lane, 1.0% top | lane 0.083% (run 1); top not finished | sign-off |
| insertion delay | at most 5.1 ns, hclk 3.0 ns | 4.29 ns (clk_half, slow), hclk 1.15 ns | `make clock-check` |
| skew within a domain | at most 0.7 ns | clk_core 0.45, clk_half 0.32, clk_qtr 1.43 ns (open) | `make clock-check` |
| skew at ratio-clock crossings | at most 0.7 ns | 0.97 ns, lane clk_core to clk_half (open) | `make clock-check` |
| lane utilization | 53% | 52.8% placed, 55.2% final | `make utilization` |
| channels between lanes | at most 40 um | 30 um (40 um lane to centre macros) | `make utilization` |
| die | about 5:1, derived | 7,637.76 x 1,357.02 um (5.6:1) | top floorplan |
| lane cells (estimate 18,000) | INTERPOLATORS 2 to 4, nearest 18,000 | 20,547 logic cells at n = 2 | lane sign-off |
| top cells (estimate 12,000) | limit 24,000 | 9,226 at synthesis | top synthesis |
| divider phase | fixed phase from reset | passes on RTL; final netlists not run | `scripts/phase_check.sh` |
| scan shift | every chain | passes on both placed netlists; final netlists not run | `scripts/scan_check.sh` |
| mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 20 of 20; lane 28 of 30 and 16 of 20 | CI, lane sign-off |
| coverage | 90% of lines and branches | 99.72% and 97.81% | CI |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hsd.sv` and `hsd_lane.sv` are the two levels |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench, the divider phase bench, the four-state check and the scan shift bench |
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
| `make lane-route`, `make top-route` | a level through clock tree, global and detailed route and the ECO stage |
| `make signoff` | both levels to GDS, `signoff run` on each, then flat timing, clock insertion and skew, utilization and channels, scan shift on both final netlists, the phase check on the final netlists and the four-state check, and the deliberate faults of the final-layout checks (hours, outside CI) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and resolved SDC of both modes, for the block and the lane, in `build/handoff/` |
| `make check-floorplan` | both placed levels against the floorplan and scan targets |

`build/` holds every result and is not committed. Each flow stage reruns
only when the content of its inputs changes.

## Open items

- Lane: hold at bank 1's data pins (-0.118 ns) and capacitance on two
  bank outputs (73.1 fF against 64 fF). The ECO stage that would mend them
  overflowed global routing with its hold buffers, so its repair is off for
  the lane (`flow/hsd_lane/eco.tcl`).
- Lane: the minimum-area markers of run 3 come from the ECO stage writing
  its database after extraction; fixed, not yet rerun.
- Top: clock skew. The `clk_qtr` calibration macros are clocked 1.4 ns
  before the `clk_qtr` registers, and inside the lanes `clk_half` arrives
  up to 0.97 ns after `clk_core`, since the `clk_half` trunk is slower than
  the `clk_core` trunk. The trunks need matching against each other, not
  only the top's registers against the lanes.
- Top: the `clk_half` local root got no tree (70 loads), which also breaks
  clock slew at the result registers; VSS does not reach the rows in the
  channels; an antenna on `haddr[5]`; the equivalence and crossing
  configuration for the lockup latches and `hresetn`; shift hold at
  `scan_out[4]`. Each stands in `signoff/pending`.
- Top: DRC, LVS, IR drop and gate-level simulation of the whole top had not
  finished when this was written; flat timing in `sta`, scan shift and the
  phase check on the final netlists were not run.
- The bank capture registers sit on the stock tree's leaves near their
  bank, not on an explicit branch of each bank (DR3); the capture paths
  meet setup in sign-off.
- The top was routed on the views of the lane build before the final one;
  `make signoff` from a clean checkout builds it on the final views. After
  the runs above, the lane's final database, GDS and views were written
  again with the ECO fix (the routed file copied, no new route); no
  sign-off run has read those yet.
- The top's final stage ran with the flow's own IR analysis switched off on
  the command line (`PWR_NETS_VOLTAGES=` and `GND_NETS_VOLTAGES=`), since
  that analysis stops on the cut-off VSS rows (PSM-0069). The committed
  flow still stops there, so `make signoff` from a clean checkout stops at
  the top's final report until the grid is mended.
