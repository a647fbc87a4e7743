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

@PICTURE_TEXT@

**Status: not signed off.** @STATUS@

## RTL freeze

The RTL is frozen at commit `7597bde`, after the last changes that the
layout runs and the second review of the plan called for (DR10 to DR12 in
[doc/design_review.rst](doc/design_review.rst)). A later change to `rtl/`
needs a reason from a report, a review or a failing test, given in its
commit and in `runs/`. Coverage and mutants run in CI on every landing.

## Targets and results

@FIGURES_INTRO@

| target | specification | measured | run |
|---|---|---|---|
@TABLE@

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

@OPEN@
