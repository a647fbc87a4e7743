#!/usr/bin/env bash
# README of a hand-off folder, from the logs of the make rule that wrote it
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
views=$1
work=$2
top_results=$(realpath "$3")
lane_results=$(realpath "$4")

commit=$(git -C "$root" rev-parse --short HEAD)
if [ -n "$(git -C "$root" status --porcelain -- flow scripts constraints)" ]; then
  commit="$commit with local changes to the flow, scripts or constraints"
fi

cat <<EOF
Nisava-HSD hand-off views
=========================

These views of the hardened block hsd and of its lane partition hsd_lane were
written by 'make handoff' at commit $commit from the final databases in

  $top_results
  $lane_results

Files
-----

  hsd.gds                         the block, with the four lanes and the SRAM macros merged
  hsd.lef                         abstract: signal pins, obstructions from Metal1 to TopMetal1, and VDD and VSS
                                  pins on the TopMetal2 straps and on the TopMetal1 straps below them
  hsd_slow.lib, hsd_typ.lib,      Liberty views of the functional mode at 1.08 V 125 C, 1.20 V 25 C and
  hsd_fast.lib                    1.32 V -40 C (SRAM views at -55 C), with the latest clock-to-output
  hsd_slow_early.lib, ...         the same views with the earliest clock-to-output, for early paths
  hsd.v                           final netlist, antenna diodes kept, fillers left out
  hsd_slow.spef, hsd_typ.spef,    parasitics of the final routing: the kit's nominal extraction (typ), scaled
  hsd_fast.spef                   by 1.12 (slow) and 0.88 (fast) as sign-off scales it
  hsd_func.sdc, hsd_shift.sdc     the block's constraints of both modes, read on the flat netlists at the slow
                                  corner, with the port budgets resolved to numbers and reference pins
  hsd_lane/hsd_lane.lef           lane abstract, obstructions from Metal1 to Metal5, TopMetal1 straps as pins
  hsd_lane/hsd_lane_*.lib         lane views at the same corners, late and early, with clk_core and clk_half
                                  at the lane's own pins
  hsd_lane/hsd_lane.v,            lane netlist and parasitics; hsd.v instantiates module hsd_lane four times
  hsd_lane/hsd_lane_*.spef

Flat timing reads both netlists and, for each lane instance, the lane SPEF
with read_spef -path.

Every signal pin of both abstracts carries antenna values, taken from the
final database of its level. An input has ANTENNAGATEAREA, the gate area of
the cells that its net reaches inside, and ANTENNADIFFAREA, the diffusion of
the antenna diodes on that net, where it has any. An output has
ANTENNADIFFAREA, the diffusion of the cell that drives it. An input that
reaches no cell has a gate area of 0.

Timing with the Liberty views
-----------------------------

Each view is written in a session of its own corner, from the flat netlists
of the block and its lanes with that corner's parasitics, and from the
functional constraints without drivers, output loads and derates. Read the
late view as the library of the corner and the early view for early paths:

  read_liberty -corner slow hsd_slow.lib
  read_liberty -corner slow -min hsd_slow_early.lib

Every arc of hsd counts from the clk_core or hclk pin. The block divides
clk_core into clk_half and clk_qtr inside, which a Liberty view cannot hold,
so arcs of clk_half registers (the result stream and out_clk) count from
clk_core too. Declare the forwarded clock and keep the result stream on the
clk_half cycle at the level above:

  create_generated_clock -name out_clk -source [get_pins u_hsd/clk_core] -edges {1 2 5} [get_pins u_hsd/out_clk]
  set_multicycle_path 2 -setup -start -from [get_clocks clk_core] -to [get_clocks out_clk]
  set_multicycle_path 1 -hold -start -from [get_clocks clk_core] -to [get_clocks out_clk]
  set_multicycle_path 2 -setup -end -from [get_clocks out_clk] -to [get_clocks clk_core]
  set_multicycle_path 1 -hold -end -from [get_clocks out_clk] -to [get_clocks clk_core]

The port budgets of the specification count from the mean register clock
arrival inside the block. hsd_func.sdc and hsd_shift.sdc give them against
reference pins of the hand-off netlists, so they can be used as written only
with hsd.v and hsd_lane.v.

What the views do not hold
--------------------------

- clk_half and clk_qtr, and which clk_core edges launch the result stream.
  The multicycle paths above restore it. Declared as a generated clock on
  its own pin while the view is written, out_clk gets arcs related to itself,
  which no reader can use, so it is left undeclared there.
- The common clock path of out_clk and the result registers. A check of the
  result stream against out_clk reads up to about 60 ps worse than flat timing.
- The input slew: setup and hold checks are single values, taken with an
  ideal input edge, and every driver adds its delay outside.
- The shift mode. Scan ports keep only the arcs that the functional mode
  leaves, and test_mode and scan_enable have none. Time shift on the
  netlists with hsd_shift.sdc.
- Ports without arcs are listed below. No path reaches them in the
  functional mode.

None of the views rests on a typical-only or abstract timing model: every
cell and SRAM macro has its own view at each corner, and the block's views
are taken flat, not from lane views. The typical views were not compared with
flat timing and the early and late views of the lane were not compared at
all. They carry no figure of their own that has been checked.

Comparison with flat timing
---------------------------

scripts/compare_views.sh times the ports of the taps, the result stream and
the AHB-Lite slave at both corners from the views and from the flat netlists
with their parasitics, with the same budgets counted from the clock pins, and
holds each port's setup and hold slack to within 20 ps better and 80 ps worse
than flat timing.

EOF
grep -h "^views \|^over \|^VIEWS " "$work/views.log" | sed 's/^/  /'
echo
echo "Logs"
echo "----"
echo
grep -h "FLW-0963" "$work"/hsd_lane/logs/handoff_views.log "$work"/hsd/logs/handoff_views.log | sed 's/^/  /'
grep -h "^view " "$work"/hsd*_{slow,typ,fast}.log | sed 's/^/  /'
