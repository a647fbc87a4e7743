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

**Status: not signed off.** Both levels are routed to GDS and have each
had a whole `signoff run` on the same build. The lane's verdict is
`SIGNOFF OPEN`: 27 checks pass, DRC and LVS among them, and one bank data
pin misses hold by 0.034 ns. The top's run passes 26 checks, DRC, LVS of
the top, IR drop, grid, clocks, crossings and equivalence among them; it
misses hold by 0.084 ns at two calibration macro inputs and slew by 3 ps
at one, and `clk_core` has no port buffer. The own checks pass but flat
timing, which finds hold misses inside the lanes at `clk_core` to
`clk_half` registers, since the top's trunks deliver `clk_half` late at
the lane pins. See Open items.

## RTL freeze

The RTL is frozen at commit `7597bde`, after the last changes that the
layout runs and the second review of the plan called for (DR10 to DR12 in
[doc/design_review.rst](doc/design_review.rst)). A later change to `rtl/`
needs a reason from a report, a review or a failing test, given in its
commit and in `runs/`. Coverage and mutants run in CI on every landing.

## Targets and results

RTL of commit `7597bde` (frozen). The lane's figures are from its runs 4
and 5 (one build, flow of commit `95cadc3`), the top's from its run 6
(flow of `95cadc3`, routed on the lane views of the lane build's first
ECO round, with the final lane GDS and views merged and read at
sign-off); records in [runs/signoff_round2.rst](runs/signoff_round2.rst),
figures of both whole runs in `runs/signoff.csv`. Timing is `signoff`'s,
with extracted parasitics, 5% OCV and sign-off's RC scaling; the top is
timed on the lane's Liberty views. [runs/](runs/runs.rst) records each run.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 28,901,376 points/s | 29,002,320 points/s | bench `workload` |
| lane setup, functional, slow | not negative | +0.772 ns | lane sign-off run 5 |
| lane hold | not negative | -0.034 ns slow, -0.015 ns fast, at one bank data pin (open) | lane sign-off run 5 |
| top setup, functional, slow | not negative | +1.182 ns | top sign-off, run 6 |
| top hold | not negative | -0.084 ns slow, -0.022 ns fast, at two calibration macro inputs, both modes (open) | top sign-off, run 6 |
| electrical | Liberty and SDC limits | lane: pass; top: one slew 0.598 ns against 0.595 ns, and no buffer at `clk_core` (open) | sign-off |
| routing and DRC | no marker | lane: pass; top: pass (lane inside as a black box, signed by its own run) | sign-off |
| LVS | clean | lane: pass; top: pass | sign-off |
| static IR drop | 2.0% lane, 1.0% top | both pass | sign-off |
| insertion delay | at most 5.1 ns, hclk 3.0 ns | 3.43 ns (clk_half, slow), hclk 1.11 ns | `make clock-check` |
| skew within a domain | at most 0.7 ns | clk_core 0.38, clk_half 0.24, clk_qtr 0.23, hclk 0.09 ns (slow) | `make clock-check` |
| skew at ratio-clock crossings | at most 0.7 ns | 0.36 ns slow, 0.16 ns fast | `make clock-check` |
| flat timing | not negative | setup +0.808 ns; hold -0.134 ns slow, -0.115 ns fast (open) | `make flat-timing` |
| lane utilization | 53% | 52.8% placed | `make utilization` |
| channels between lanes | at most 40 um | 30 um (40 um lane to centre macros) | `make utilization` |
| die | about 5:1, derived | 7,637.76 x 1,357.02 um (5.6:1) | top floorplan |
| lane cells (estimate 18,000) | INTERPOLATORS 2 to 4, nearest 18,000 | 22,386 at synthesis, n = 2 | lane sign-off |
| top cells (estimate 12,000) | limit 24,000 | 10,088 at synthesis | top sign-off |
| divider phase | fixed phase from reset | passes on RTL and on the final netlists | `scripts/phase_check.sh` |
| scan shift | every chain | passes on both final netlists (4 lane and 8 top chains) | `scripts/scan_check.sh` |
| mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 20 of 20; lane 28 of 30 and 16 of 20 | CI, sign-off |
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

Each stands in `signoff/pending` with its figure.

- Lane: hold at `g_bank[0]` `A_DIN[23]`, -0.034 ns. The ECO stage puts
  delay cells at the bank inputs and then routes the whole lane again
  (incremental routing cannot read back the router's off-grid pin access,
  DRT-1010); the new route moved this pin from +0.15 ns on the global route
  to a miss. The next step is to place the bank-input delay cells before
  the first route, where the estimates are known to be short of the
  routed slews.
- Top: hold at both calibration macros' `A_DIN[12]`, -0.084 ns, and slew
  at `A_ADDR[6]` 3 ps over; the ECO stage's repair runs in one session with
  both corners, where a divided clock takes the slow corner's latency, and
  it did not see these pins. `clk_core` reaches the divider's clock gates
  with no port buffer, which sign-off asks for.
- Flat timing: hold -0.134 ns inside the lanes at `clk_core` to `clk_half`
  registers with no logic between. The top matches its two trunks at the
  lanes' mean register arrival, so `clk_half` reaches the lane pins about
  0.9 ns after `clk_core`, while the lane is signed off with both arriving
  together; the trunks should be matched at the lane pins, measured after
  routing.
- The bank capture registers sit on the stock tree's leaves near their
  bank, not on an explicit branch of each bank (DR3); the capture paths
  meet setup in sign-off (+0.77 ns).
- The top of run 6 was routed on the views of the lane build's first ECO
  round; the final lane GDS and views are merged and read at sign-off.
  The lane's final database comes from ECO code that later commits changed
  only in the top's whole-block repair; `make signoff` from a clean
  checkout builds both levels again in order.
- The top's `levels` check reads the lane's run 4 report (FAIL on a stale
  pending row); the lane's run 5 on the same build is OPEN.
