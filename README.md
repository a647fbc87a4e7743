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

![hsd placed](doc/images/hsd_placed.png)

The top at placement: the four lanes (grey, west to east), the two
calibration macros in the centre, the divider, sequencer and bridge at the
south centre and the merge, FIFO and AHB slave at the north. The lane is
[doc/images/hsd_lane_placed.png](doc/images/hsd_lane_placed.png): banks at
its north and south edges facing the logic band, the stack capture
registers (orange) along their pin rows. Both pictures are drawn by
`scripts/layout_picture.py` from the placed databases of commit `2ddf07a`.

**Status: not signed off.** Both levels are placed on the designed
floorplan with setup met at the slow corner with ideal clocks, and the
lane routes without a router violation in a trial. The top's clock trunk,
routing of the top, GDS and a whole `signoff` run are the next work (see
Open items).

## Targets and results

The RTL has not changed since commit `2ddf07a`. Layout figures are from
the flow at that commit (the routed trial with the post-tree step of
`482e46e`), and function figures from the bench and cases of `ee6599d`;
[runs/](runs/runs.rst) records each run. Timing at placement uses ideal
clocks and placement parasitics, and the routed trial uses routing
estimates, so both are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 28,901,376 points/s | 29,002,320 points/s | bench `workload` |
| lane setup slack, slow corner, 8.62 ns | not negative | +0.90 ns (stack capture), +1.57 ns core to half | lane placement |
| top setup slack, slow corner | not negative | +2.24 ns (clk_core to clk_half) | top placement |
| lane routed (trial) | no DRC marker, setup and hold met | 0 router violations, +0.55 ns setup, +0.03 ns hold (slow corner, routing estimate, no extraction) | lane-4, `runs/lane_global_route.rst` |
| lane utilization | 53% | 52.8% | lane placement |
| channels between lanes | at most 40 um | 30 um | top placement |
| die | about 5:1, derived | 7,577.76 x 1,357.02 um (5.6:1) | top placement |
| lane cells (estimate 18,000) | INTERPOLATORS 2 to 4, nearest 18,000 | 20,607 at n = 2 (n = 3 and 4 are larger) | lane synthesis |
| top cells (estimate 12,000) | limit 24,000 | 9,226 | top synthesis |
| divider phase | fixed phase from reset | passes on RTL | `scripts/phase_check.sh` |
| scan shift | every chain, no reset during shift | passes on both placed netlists | `scripts/scan_check.sh` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `signoff --only mutants` |
| coverage | 90% of lines and branches | 99.7% and 97.8% | `signoff --only coverage` |
| insertion delay, skew | 5.1 ns, 3.0 ns for hclk; 0.7 ns | not measured yet | open |
| static IR drop | 2.0% lane, 1.0% top | not measured yet | open |

Cell counts are from synthesis without the ABC buffers.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hsd.sv` and `hsd_lane.sv` are the two levels |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench, the divider phase bench, the four-state check and the scan shift bench |
| `tests/cases/` | generated bench inputs and expected results; `tests/faults/` deliberate faults that the own checks must catch |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library: `common/` and per block setup, floorplan, pins, macros, power grid |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | [specification](doc/plan.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst), [verification](doc/verification.rst) |
| `runs/` | run table and records |

## Use

The tools are those installed on the machine: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts, OpenSTA, Verilator, Icarus Verilog,
KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off and is required. Nothing else
is installed by the project.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks (design, bench, coverage, mutants) at both levels, the lane through global placement with its checks, `signoff --early` at both levels, the phase and four-state checks, each with its deliberate fault |
| `make lane`, `make top` | each level through placement, its report and the lane's views |
| `make lane-route` | the lane through its clock tree, global and detailed route |
| `make check-floorplan` | both placed levels against the floorplan and scan targets |
| `scripts/phase_check.sh [NETLIST]` | divider phase on the RTL or a netlist |
| `scripts/scan_check.sh CHAINS ODB [LANE_ODB]` | scan shift through every chain |

`build/` holds every result and is not committed. Each flow stage reruns
only when the content of its inputs changes.

## Open items

- Clock trees, routing, antennas, fill and GDS at both levels; the lane
  views used by the top come from the lane after a clock tree with
  placement parasitics.
- A whole `signoff` run of either level, gate-level simulation,
  equivalence, crossings, power and IR drop.
- Insertion delay and skew scripts, flat timing across the levels.
- Two mutants survive (a tag latch condition and a synchronizer reset);
  neither changes a port, as `runs/function.rst` explains.
- The scan shift has run on placed netlists only, and shift-mode timing of
  the top's lockup latches is not checked yet.
- `signoff/pending` lists every check that waits for the layout.
