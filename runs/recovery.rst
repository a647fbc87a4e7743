Power and area recovery (release 1.2)
=====================================

Release 1.1 as measured
-----------------------

The power of release 1.1 is read from ``power/instances.tsv`` of the whole
sign-off runs of lane run 9 and top run 10 (typical corner, the bench's
sustained workload over 615,893 ns), and split by the instance names
and cell types of the final netlists. The lane draws 38.07 mW and the top's
own logic 10.28 mW, so the block draws 4 x 38.07 + 10.28 = 162.5 mW.

.. list-table:: Lane run 9, 38.07 mW
   :header-rows: 1

   * - class
     - cells
     - mW
   * - clock tree buffers (``clkbuf*``, all ``sg13g2_buf_16``)
     - 853
     - 17.23
   * - dummy loads of the tree (``clkload*``)
     - 373
     - 1.03
   * - scan flops and the lockup latch
     - 3,706
     - 14.72
   * - banks
     - 4
     - 3.00
   * - other logic
     - 22,085
     - 2.09
   * - tie cells
     - 3,772
     - 0.00

.. list-table:: Lane registers by unit
   :header-rows: 1

   * - unit
     - flops
     - mW
     - loads
   * - ``u_edge``
     - 1,093
     - 5.49
     - a ring word every few hundred ``clk_core`` cycles
   * - ``u_config``
     - 486
     - 2.44
     - between frames only
   * - ``u_window``
     - 1,033
     - 2.40
     - each stack pair once in eight ``clk_half`` cycles of a strip
   * - ``u_capture``
     - 256
     - 1.18
     - every ``clk_core`` cycle, though a bank is accessed in at most three of 16
   * - ``u_pack``
     - 125
     - 0.59
     - one word in four samples
   * - all others
     - 713
     - 2.62
     - mostly every cycle

Almost all of the flops' power is internal power at the clock pin. It does
not depend on how often a register loads, since a flop with an enable
recirculates its output through the enable logic and sees every edge. The
four units that load rarely hold 2,868 of the 3,706 flops and 11.5 mW.

The tree is the larger share. Every one of its 853 buffers is an
``sg13g2_buf_16``, because the flow gives the tree builder no buffer list
and it takes the strongest buffer for every level, the leaves included. A
leaf drives at most eight flops (about 15 fF with its wire), which a much
smaller buffer drives within the slew limit. The tree's input capacitance
and internal power both scale with the buffer size, so the choice of
buffer costs more than the number of buffers.

.. list-table:: Top run 10, own logic 10.28 mW
   :header-rows: 1

   * - class
     - cells
     - mW
   * - clock tree (``clkbuf*``, trunk and match buffers)
     - 595
     - 5.19
   * - dummy loads (``clkload*``)
     - 203
     - 0.17
   * - scan flops (``u_out_fifo`` 1,035 of them, 1.14 mW)
     - 1,634
     - 2.60
   * - calibration macros
     - 2
     - 1.50
   * - other logic and the divider's gates
     - 12,464
     - 0.82

Cells that the flow adds
------------------------

A lane has 3,772 tie cells (3,138 ``sg13g2_tiehi`` and 634
``sg13g2_tielo``), one per tied pin, and the top 1,520. The other big
groups of added cells are the repair buffers and the hold delay cells
(2,106 ``sg13g2_dlygate4sd3_1`` in the top alone). The block placed 138,555
standard cells against 99,632 at synthesis.

What changes
------------

Clock gates on the four rarely loaded lane units and on the top's FIFO
entries, AHB registers and bridge hold registers remove the clock power of
those flops and of the tree below each gate, and the enable logic in front
of every gated flop. A buffer list for the tree builder removes most of the
rest of the tree's power. Shared tie cells and the causes of the hold and
repair cells are in :doc:`flow_cells`.

Tree buffers, judged on placements
----------------------------------

The lane's trees were built on placed databases outside the flow, with the
flow's tree settings (clusters of eight, 100 um between buffers), and the
tree's power read with the tool's default activities and the latency of
every register from placement estimates. Default activities give every
clock net its full toggle rate, gated or not, so these figures compare
trees and say nothing of the gates' saving.

On lane run 9's placement (release 1.1, no gates, typical corner) the
stock choice puts ``sg13g2_buf_16`` everywhere:

.. list-table::
   :header-rows: 1

   * - buffer list
     - tree cells
     - tree power
     - worst setup pair, ``clk_core`` / ``clk_half``
   * - none (stock)
     - 915 ``buf_16`` and others, 1,229 in all
     - 19.0 mW
     - 0.29 / 0.22 ns
   * - ``buf_4 buf_8``, root ``buf_16``
     - 934 ``buf_8``, 1,229 in all
     - 11.8 mW
     - 0.23 / 0.24 ns
   * - ``buf_2 buf_4``
     - 878 ``buf_4``, 1,229 in all
     - 7.8 mW
     - 0.31 / 0.32 ns

``buf_4`` leaves made every register about 0.35 ns later at the typical
corner, and more at the slow one, out of the lane's 2.4 ns insertion
budget, so the tree goes no further than ``buf_8``. On the first placement
of lane run 11 (the gated RTL, slow corner, outline still derived from
the smaller netlist and so 45 um lower than release 1.1's) the gates'
56 subtrees raise the tree to 1,672 cells. Latencies are in ns, min /
mean / max:

.. list-table::
   :header-rows: 1

   * - buffer list
     - tree power
     - ``clk_core`` gated (1,728)
     - ``clk_core`` ungated (514)
     - ``clk_half`` gated (1,024)
     - ``clk_half`` ungated (437)
   * - none (stock)
     - 6.95 mW
     - 1.87 / 1.96 / 2.16
     - 1.93 / 2.05 / 2.12
     - 1.66 / 1.81 / 1.88
     - 1.59 / 1.72 / 1.74
   * - ``buf_4 buf_8``, root ``buf_16``
     - 4.87 mW
     - 1.94 / 2.04 / 2.27
     - 1.97 / 2.12 / 2.20
     - 1.59 / 1.80 / 1.88
     - 1.67 / 1.80 / 1.81
   * - ``buf_4 buf_8``
     - 4.17 mW
     - 1.84 / 1.98 / 2.17
     - 1.87 / 2.01 / 2.09
     - 1.65 / 1.85 / 1.92
     - 1.57 / 1.71 / 1.74

The tree builder balances each gated subtree against the ungated leaves of
its clock well enough: the gated and ungated means of a clock lie within
0.15 ns, and each clock's spread stays near 0.35 ns against the 0.7 ns
limit. The last list has the lowest power at the same latency, and the
flow takes it (``CTS_BUF_LIST`` in ``flow/hsd_lane/config.mk``). The
subtrees are large for their size, about 19 buffers for each of the 56
gates, because a ring word's or a stack's flops lie along the whole bank
row. They toggle only when their gate opens.

Lane run 11: the gated lane to global route
-------------------------------------------

Lane run 11 builds the gated RTL with the buffer list, shared ties and the
decaps before detailed routing, at ``NUM_CORES=8``, and was restarted at
the stage that each fix below changed.

**Outline.** Synthesis fell from 22,386 to 18,310 cells, and the lane's
outline, which the floorplan derived from the netlist, came out 1,183 um
high instead of 1,228.5 um. The floorplan now keeps release 1.1's 323
rows and stops if a netlist needs more (it needs 1,172.6 um at 53%).

**Tree root.** The gates' clock pins are sinks of their own tree for the
tree builder, so the ``clk_half`` port drove two roots and the balance
stopped (FLW-0950). Its delay buffers now go after the port.

**Gated groups early.** The tree builder balances each gate's subtree
against the ungated registers only coarsely. After the tree the gated
groups of ``clk_core`` came out 0.05 to 0.1 ns ahead of the ungated ones
(capture 1.897 ns, edge ring 1.924 ns, the ungated units 2.05 to 2.10 ns,
slow corner), and the hold repair took 442 cells, 204 of them on the
capture to window crossing:

.. code-block:: text

   [INFO RSZ-0046] Found 542 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 442 hold buffers.

A gate whose group lies more than 0.05 ns ahead of its clock's ungated
registers now gets a delay buffer in front of it (48 buffers in two
rounds). Measured against the clock's mean, which the delayed groups
themselves raise, the first version chased its own target for six rounds
and 51 buffers, and was dropped.

**Pin gap.** Global route then overflowed by one to seven gcells in the
60 um between the southern banks, where about 100 pins enter, always at
gcells beside a bank's edge whose few tracks the Metal3 reserve rounds
down to none:

.. code-block:: text

   violation type: Horizontal congestion
   	srcs: net:cfg_data[9]
   	comment: capacity:0 usage:1 overflow:1
   	bbox = (784.8000, 28.8000) - (792.0000, 36.0000) on Layer -

The cells in the pin row showed the cause: 30 to 38 hold delay cells sat
between input ports and their port buffers, against 11 to 13 in release
1.1. A region adjustment can only take capacity away, reading the layer
adjustments a second time underflows them (GRT-0114), and letting global
route end with the overflow failed in ORFS's incremental route after the
repair (GRT-0232). The tree stage now moves each such chain behind its
port buffer, beside the registers that it feeds, with the same cells on
the same path (95 chains), and global route ends with no overflow.

Lane run 11 after routing
-------------------------

Detailed routing ended with no violation, and the ECO stage, run again
after the fill fix below, wrote the final database. The flow's own
extraction still shows a hold miss, which the ECO stage does not mend
outside the bank inputs and the listed ports, so lane run 11 is not a
candidate for sign-off yet:

.. code-block:: text

   [INFO FLW-0930] before ECO: setup 0.490 ns, hold -0.144 ns, 0 slew or capacitance misses
   [INFO FLW-0930] 5_route.odb, hsd_lane_func.sdc, extracted: setup 0.492 ns, hold -0.144 ns, 0 slew or capacitance misses

The ECO's fill after routing first failed (DPL-0005, 77,849 overlaps,
DPL-0033): ``filler_placement`` works from the placer's picture of the
rows and filled over the decaps put back. The ECO and the trim now fill
the gaps from the database (``hsd_fill_gaps`` in
``flow/common/spacers.tcl``); on the rerun it placed 13 cells. The route
stage was kept from the run before that change, since the change adds a
procedure that the route stage never calls.

Cells of lane run 11's final DEF (``scripts/size_report.py``):

.. list-table::
   :header-rows: 1

   * - kind
     - lane run 9 (release 1.1)
     - lane run 11
   * - placed standard cells
     - 30,608
     - 24,141
   * - of them flops / clock gates
     - 3,706 / 0
     - 3,643 / 56
   * - logic
     - n/a
     - 13,326
   * - ties
     - 3,772
     - 531
   * - repair buffers
     - 2,537
     - 2,103
   * - hold delay cells
     - 1,147
     - 1,275
   * - clock tree buffers
     - 1,230
     - 1,590
   * - decaps / fill
     - 0 / 76,121
     - 69,759 / 14,397

Not run on lane run 11: sign-off, the own checks and the lane views. The
lane's utilization at placement is 49.9% in release 1.1's outline, under
the 53% +- 2 of the floorplan check, and stands in ``signoff/pending``.

Power of lane run 11
--------------------

``signoff run signoff/hsd_lane.toml --only power`` on lane run 11's final
database, the same workload run and window as release 1.1 (typical
corner), gives 14.20 mW against 38.07 mW, under the 26.5 mW target. It is
a figure of a database that is not signed off (hold still missed), so the
goal stays open in ``signoff/pending`` until a whole run passes
(``runs/reports/hsd_lane_power_run11.txt``).

.. list-table::
   :header-rows: 1

   * - class
     - lane run 9
     - lane run 11
   * - clock tree
     - 18.49 mW
     - 4.99 mW
   * - sequential
     - 14.72 mW
     - 4.15 mW
   * - combinational
     - 1.87 mW
     - 2.06 mW
   * - banks
     - 3.00 mW
     - 3.00 mW
   * - total
     - 38.07 mW
     - 14.20 mW

Lane run 14: hold on the extraction
-----------------------------------

Lane run 11 met hold at global route (+0.020 ns at ``u_window``, with the
flow's 0.05 ns margin) and missed it by 0.144 ns on the ECO stage's
extraction. The 377 endpoints under 0.05 ns were all ``u_window`` stack
registers (``clk_half``, behind the window gates) fed straight from the
``u_capture`` stack registers (``clk_core``, behind the bank gates). On the
worst one, ``u_capture.stack[134]`` to ``u_window.lower_right[134]``, the
placement estimate reads the net at 0.102 pF and the extraction at 0.052 pF,
so the data arrived 0.1 ns later in the estimate than routed, and the
sharper edge at D lowered the hold requirement less than the estimate
assumed. The clock sides moved alike. The repair therefore has to be judged
on the extraction, not on a larger margin everywhere before routing.

The ECO stage (``flow/common/eco.tcl``) now puts delay cells in front of
every register data pin under ``HSD_ECO_REGISTER_MARGIN`` of hold slack on
the extraction, one at a time while the pin stays under the margin (the
lane sets 0.06 ns in ``flow/hsd_lane/eco.tcl``). In a trial session on run
11's routed database it placed 563 cells at 377 pins and left no pin under
0.037 ns before the reroute.

Lane run 14 is run 11's synthesis, placement and tree, routed again, since
``flow/common/edge_diodes.tcl`` changed after run 11's route. The route
repeated run 11's figures exactly (extraction before the ECO: setup +0.490
ns, hold -0.144 ns). Lines of ``5_4_eco.log`` and ``5_4_extract_after.log``:

::

   [INFO FLW-0935] ECO: 3 delay cells in front of macro inputs
   [INFO FLW-0978] ECO: 633 delay cells in front of 414 register inputs under 0.06 ns of hold slack
   [INFO FLW-0946] ECO: 1311 nets on new or resized cells and their SRAMs, 672 of them lose their wires
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0930] 5_route.odb, hsd_lane_func.sdc, extracted: setup 0.494 ns, hold 0.045 ns, 0 slew or capacitance misses

The whole ``signoff run signoff/hsd_lane.toml`` on run 14 (``-j 2``)
passed 28 checks, among them slack, electrical, corners, routing, drc,
lvs, antenna, ir, power, equivalence and coverage, with setup +0.544 ns,
hold +0.056 ns and 14.222 mW. Two checks failed, neither on the layout:

- ``goals``: the power goal passed, and the pending row that still listed
  it had to go (``nothing fails under the pending row``). It is removed.
- ``record``: the figures differ from release 1.1's in
  ``runs/signoff.csv`` (cell area 456,250 against 513,090 um2, synthesis
  18,306 against 22,386 cells, power 14.222 against 38.065 mW, setup
  0.544 against 0.299 ns, 2,060 against 2,052 excepted endpoints). A
  whole run with ``--record`` writes the new ones.

Cells of run 14 by kind (``scripts/size_report.py``, which now counts the
ECO's ``eco_reg_`` cells as hold delay): 24,774 placed, of them 1,908 hold
delay cells (1,275 in run 11, and the ECO's 633), 2,103 repair buffers,
531 ties and 1,590 clock buffers. Four lanes hold 99,096 placed cells,
which leaves 20,904 for the top under the block's 120,000.

Top trial on the lane's views after the tree
--------------------------------------------

While lane run 14 routed, the top of release 1.2 went through the flow (top
run 12, a trial) in a
separate build on lane views written from run 11's tree database
(``LANE_VIEW_STAGE=4_cts``), to find what stops the top's own stages. It
found two faults of the flow, both fixed before the top's real run:

- The tree stage stopped in the clock matching with ``GRT-0116`` on the
  first ``clk_half`` delay buffer: the measurement route had ended with
  one vertical edge at the core's centre (x 3,823 um, y 655 um, capacity 19,
  usage 20) one track over, which the first route allows and the
  incremental ones did not. The incremental measurement routes now allow
  it too (``flow/hsd/clock_match.tcl``); they only estimate parasitics, and
  the routing stage must still end with none. Spreading the delay buffers
  instead was tried first and stopped the same way, so it was not kept.
- ``reset_path`` after the tree stage's repair is not an OpenROAD command.
  ``unset_path_exceptions -hold -to [all_outputs]`` takes off the one
  exception that keeps the output ports' hold for the ECO stage.

With those, the trial went through routing, trunk trim and the ECO's four
measurements; it was stopped in its ECO once the real run had passed it.
Its lane latency at the slow corner (3.661 ns, from the tree database's
estimates) was 0.5 ns over the routed lane's (3.157 ns), as the flow's
notes warn for views taken after the tree, so none of its timing is used.

Top run 13 on lane run 14
-------------------------

The top of release 1.2 (RTL with the top's 28 gates, flow of ``9d62fd1``
and earlier, the trunk trim's filler names fixed) on lane run 14's final
views, ``make top NUM_CORES=8``. The first pass stopped in the ECO stage
after its detailed route, since ``hsd_fill_gaps`` found the name
``FILLER_GAP_0`` already taken by the trunk trim's fill (``dbInst_create``
gave NULL); with the trim's cells renamed, the run went from the trim to
GDS. Lines of the logs:

::

   [INFO FLW-0921] clk_core: 16 delay buffers, top registers at 3.121 ns, lane registers at 3.157 ns (slow)
   [INFO FLW-0921] clk_half: 19 delay buffers, top registers at 3.273 ns, lane registers at 3.315 ns (slow)
   [INFO FLW-0921] clk_qtr: 10 delay buffers, top registers at 3.324 ns, lane registers at 3.315 ns (slow)
   [INFO RSZ-0032] Inserted 292 hold buffers.
   [INFO FLW-0953] 241 delay cells in front of macro inputs under A_DIN* 0.60 * 0.20 ns of hold on placement estimates
   [INFO FLW-0930] hsd_func.sdc, slow alone: setup -0.009 ns, hold 0.188 ns, 3 slew or capacitance misses
   [INFO FLW-0969] ECO: electrical repair on the extraction: 12 buffers sized up, 16 buffers beside drivers, 2 delay cells at macro inputs
   [INFO FLW-0930] 5_route.odb, hsd_func.sdc, extracted: setup 0.561 ns, hold -0.928 ns, 0 slew or capacitance misses

The -0.009 ns before the ECO was ``tap1_sof`` into lane 1: its port buffer
(``sg13g2_buf_1``) and a ``sg13g2_dlygate4sd3_1`` hold cell each drove
about 0.25 pF, 2.2 ns in the delay cell alone. The ECO's electrical repair,
which mends every driver within 20% of its limit, sized the port buffer up
and put a buffer beside the delay cell, and setup came to +0.561 ns. The
hold figure of the last line is the flow's two-corner session, which gives
the divided clocks the slow latency at the fast corner; the ECO's own
measurements, one corner a session, found no pin or port under its margin.

``signoff run signoff/hsd.toml --only`` with every timing, layout and logic
check except routing, drc and rtl, and without the bench, coverage,
mutants and gate-level groups (``-j 10``), passed all 20 checks that it
ran, ``levels`` among them on lane run 14's whole run. ``goals`` could not
be judged without the bench's throughput figure. Setup +0.551 ns, hold
+0.036 ns, 63.87 mW for the block (each lane at its own 14.22 mW; release
1.1: 162.5 mW, target 114). ``runs/reports/hsd_signoff_run13_partial.txt``
has the printed result.

Flat timing of both final netlists (``scripts/flat_timing.sh``, one mode
and corner a session) passed: functional setup +0.438 ns and hold +0.148
ns at the slow corner, hold +0.011 ns at the fast one, in both modes
(``runs/reports/flat_timing_run13.txt``). The first clock check on the
same databases did not run: the gated-sink search of DR14 used
``get_pins -leaf``, which OpenSTA does not have, and the check reported
``did not run`` and failed as it must. The flag is removed.

Placed standard cells (``scripts/size_report.py``): 24,774 in each lane and
10,730 in the top, 109,826 for the block against 138,555 in release 1.1
and the target of 120,000.

Own checks on lane run 14 and top run 13
----------------------------------------

Run on the final databases and netlists, as ``scripts/signoff.sh`` runs
them (``runs/reports/own_checks_run13.txt``,
``runs/reports/clock_check_run13.txt``):

- Scan shift through every chain: lane 4 chains, top 8 chains, pass.
- Phase check and the DR13 register bench on the final netlists, and the
  four-state check: pass.
- Utilization: fails on the lane's 49.9% placed against 50% to 53%, the
  item already listed as ``lane_utilization``; channels 30 and 40 um pass.
- Clock check: fails, listed as ``clock_check``. Insertion stays under
  5.1 ns for every sink, the gated ones included (clk_core 3.421 ns,
  clk_half 3.590 ns at the slow corner), and the lane clock window holds
  (+0.038 to +0.047 ns slow, +0.005 to +0.008 ns fast). Two figures miss:

  - clk_qtr spread 1.173 ns at the slow corner (release 1.1: 0.259). The
    calibration macros take their clock from the nearest leaf of
    clk_qtr's local tree (``flow/hsd/clock_match.tcl``); with the FIFO
    entries and bridge groups behind gates, those leaves now feed the
    gates, so the macros are clocked at 2.189 ns against 3.362 ns at the
    gated registers.
  - Crossing skew -1.240 ns from ``u_out_fifo.read_ptr[4]`` (clk_half) to
    the clock pin of FIFO entry 9's gate (clk_qtr). The requirements hold
    skew at both ends of every crossing, and a gate's enable check ends at
    the gate, at the root of its group's subtree.

  Before this run the check had two faults of its own, both found here:
  the gated-sink search used ``get_pins -leaf``, which OpenSTA does not
  have, and a crossing ending at a gate's clock pin found no latency for
  it. Each stopped the check with ``did not run`` and a failure. The flag
  is gone, and a gate's clock pin is now read for its latency.

Top runs 14 and 15: the clock check's two misses
------------------------------------------------

Both misses of the clock check on top run 13 come from the top's
``clk_qtr`` tree, whose sinks are now mostly the output FIFO's 16 gated
entries (1,024 of its 1,116 gated registers). A flat ``sta`` session on
top run 13's final netlists and extraction (slow corner) read:

.. list-table::
   :header-rows: 1

   * - ``clk_qtr`` sinks of the top
     - latency, ns
   * - calibration macros' ``A_CLK``
     - 2.189, 2.192
   * - clock pins of the 16 FIFO gates and 3 bridge gates
     - 2.10 to 2.20
   * - 157 ungated registers
     - 2.68 to 2.91
   * - 1,024 FIFO entry registers
     - 3.02 to 3.36
   * - ``clk_half`` registers of the top (``read_ptr``, ``out_data``)
     - 3.32 to 3.34

The tree builder puts the gates on leaves of their own
(``clkbuf_leaf_*``), ahead of the registers' leaves (``clkbuf_*_regs``) by
its estimate of the gated subtree, and the calibration macros, hung on the
nearest leaf named ``clkbuf_leaf_*``, had taken a gate leaf. Below each
FIFO gate the builder strung eight levels of ``sg13g2_buf_16`` (``Path
depth 8``), since an entry's 64 registers spread over about 1,480 by
370 um along the result ports: 0.9 to 1.2 ns from the gate's clock pin to
its registers. The gate's enable comes from the ``clk_half`` read pointer
and ``clk_half`` registers read the entry, so the gate's clock pin and the
entry registers both end crossings against the same ``clk_half``
registers, and matching the mean of the top's ``clk_qtr`` registers to the
lanes' ``clk_half`` registers left the gate pins 1.24 ns early.

Changes, in the order they were tried. Tree-stage figures are the
clock stage's global-route estimates (``FLW-0921`` and the new ``FLW-0932``
lines of ``flow/hsd/clock_match.tcl``), in separate builds on lane run 14's
views.

- The calibration macros hang beside the nearest ``clk_qtr`` buffer that
  drives flip-flops and no gate.
- ``clk_qtr``'s local root is delayed until the midpoint between its
  earliest sink or gate clock pin and its latest register reaches the
  lanes' ``clk_half`` register arrival, so that both ends of the FIFO's
  crossings fall on either side of the ``clk_half`` registers.
  ``clk_core`` and ``clk_half`` keep the mean.
- Shallower FIFO subtrees, first by placing the top's tree buffers farther
  apart (top run 14), then by building each entry's subtree again after the
  tree (top run 15).
- The same midpoint measured again on the extraction of the routed top, in
  the trunk trim stage (``flow/hsd/trunk_window.tcl``,
  ``flow/hsd/trunk_trim.tcl``), which moves ``clk_qtr``'s local root by
  whole buffers.

.. list-table:: Top tree stage, slow corner, global-route estimates after the match, ns
   :header-rows: 1

   * - FIFO subtrees
     - top clock buffers
     - ``clk_qtr`` gate pins
     - gated registers
     - ungated registers and macros
   * - builder, 100 um apart (as top run 13)
     - 866
     - from 2.721
     - to 3.983
     - (not logged)
   * - builder, 200 um apart (top run 14)
     - 668
     - 2.827 to 2.863
     - 3.362 to 3.825
     - 3.284 to 3.382
   * - builder, 300 um apart (trial)
     - 596
     - 2.837 to 2.879
     - 3.376 to 3.795
     - 3.111 to 3.206
   * - rebuilt, groups of four, three levels (trial)
     - (not logged)
     - 2.794 to 2.836
     - 3.334 to 3.760
     - 3.410 to 3.623
   * - rebuilt, groups of eight, two levels (top run 15)
     - (not logged)
     - 2.864 to 2.906
     - 3.403 to 3.755
     - 3.481 to 3.727

Top run 14 (tree buffers 200 um apart, flow of ``ec88001``, lane run 14's
views) went to GDS in 2 h 7 min at eight threads. The clock check still
failed (``runs/reports/clock_check_run14.txt``): crossing skew -0.984 ns
at the slow corner, again from ``read_ptr[4]`` to FIFO entry 9's gate,
while ``clk_qtr``'s spread came down to 0.465 ns and the calibration
macros no longer stood out. The extraction read ``clk_qtr``'s whole tree
0.4 to 0.5 ns faster than the clock stage's estimates had (entry
registers at most 3.346 ns against 3.825 ns estimated), so the midpoint
that the clock stage had placed on the ``clk_half`` registers moved off
them after routing. The measurement on the extraction and the trim of
``clk_qtr``'s local root came from this; the trim stage, tried on a copy
of top run 14's routed database, read a midpoint of 2.948 ns against the
top's ``clk_half`` registers at 3.505 ns and put six buffers in front of
``clk_qtr_local`` (``FLW-0988``, ``FLW-0991``); that copy was stopped in
its detailed route once top run 15 was started.

The whole sign-off of top run 14 (``signoff run signoff/hsd.toml``, with
the power goal's pending row taken out in that worktree) failed three
checks, each found here for the first time:

- ``electrical``: fanout 9 at ``clkbuf_1_0_0_clk_half_local_net/X``
  (at most 8). With the shallower tree the ``out_clk`` port buffer joined a
  branch that already drove eight pins. It now takes the ``out_valid``
  leaf where the branch is full.
- ``clocks``: clock slew 178.99 ps at the typical corner at
  ``u_bridge.qtr_enable`` and three other pins (at most 150). Their leaf,
  at 200 um between buffers, drove five registers up to 400 um away across
  the calibration macros (0.19 pF of wire). The top therefore keeps 100 um
  between buffers, and only the FIFO subtrees are built again.
- ``lvs``: ``inside/hsd_lane`` found no sign-off of the lane in that build
  (its ``build/signoff``), which ``make signoff`` runs first; the lane
  itself is lane run 14, signed off.

The other 23 checks that had finished passed, ``slack``, ``crossings``,
``bench``, ``gatesim``, ``ir`` and ``routing`` among them
(``runs/reports/hsd_signoff_run14_partial.txt``). The run was stopped in
``drc`` and ``mutants`` once top run 15 was under way, so ``drc``,
``mutants``, ``levels``, ``goals`` and ``record`` were not judged.

Below each FIFO gate of top run 15 the tree builder's subtree (33 to 43
buffers) is taken out and built again: the registers split in halves
across the longer side of their box down to eight, a leaf
``sg13g2_buf_16`` at each group's centre, and one ``sg13g2_buf_16`` over
the eight leaves, which the gate drives. On placement estimates a first
form with groups of four and three levels took 0.82 ns from the gate's
clock pin to the registers (0.16 to 0.22 ns a level); two levels keep the
levels' share to about 0.45 ns.

Top run 15 (flow of ``c5fd65f``, lane run 15's views, eight threads) went
from synthesis to GDS in about 1 h 50 min. Its trim stage read
``clk_qtr``'s sinks and gate pins from 2.696 to 3.518 ns on the
extraction, a midpoint of 3.107 ns against the top's ``clk_half``
registers at 3.408 ns, and put three buffers in front of
``clk_qtr_local``; it also moved lanes 0 and 3 by one step on
``clk_core`` and lanes 2 and 3 by one off ``clk_half``. On the final
databases (``runs/reports/clock_check_run15.txt``,
``runs/reports/flat_timing_run15.txt``):

.. list-table:: Top run 15 on lane run 15, own checks, ns
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - insertion, latest sink
     - 3.733 (``clk_qtr``, FIFO entry 8)
     - 1.672
   * - spread: clk_core, clk_half, clk_qtr, hclk
     - 0.579, 0.318, 0.273, 0.266
     - 0.313, 0.145, 0.154, 0.124
   * - worst crossing skew
     - +0.666 (``u_clocks.qtr_released`` to ``u_bridge.qtr_alive``)
     - +0.331
   * - lane clock window, lanes 0 to 3
     - -0.091, +0.051, +0.045, -0.096
     - -0.047, +0.015, +0.007, -0.049
   * - flat timing, functional setup / hold
     - +0.055 / +0.144
     - +2.868 / +0.018

The clock check passes (``CLOCKS PASS``) and flat timing passes in both
modes. The FIFO gates' clock pins are no longer the worst crossing; the
worst is now a reset release from a top ``clk_core`` register at 2.98 ns
into a ``clk_qtr`` register at about 3.65 ns, 0.034 ns inside the limit:
the trim moves ``clk_qtr``'s ungated registers with the FIFO. Flat timing's
worst setup is the port path ``tap2_data[7]`` into lane 2's input register
(+0.055 ns, against the port budget). The trim's single step of 0.148 ns
took lanes 0 and 3 from +0.079 and +0.223 ns to -0.091 and -0.096 ns,
inside the 0.18 ns nominal window.

``signoff run signoff/hsd.toml --only`` with the timing, power, layout
and logic groups (not routing, drc, rtl or the bench groups), in the same
build as lane run 15's whole sign-off: ``SIGNOFF PARTIAL``, all 20 checks
that it ran passed, among them ``electrical`` and ``clocks``, which top run
14 failed, and ``levels`` and ``lvs`` on lane run 15's sign-off
(``runs/reports/hsd_signoff_run15_partial.txt``). Setup +0.235 ns
(functional, slow), hold +0.027 ns (shift, fast); the top's own logic
draws 6.93 mW (``power/instances.tsv``), the block 63.82 mW with
four lanes at 14.22 mW. Placed standard cells (``scripts/size_report.py``,
which now counts the FIFO subtree and trim buffers as clock tree): 24,774
a lane and 10,295 in the top, 109,391 for the block.

``make clock-check-catches`` on the same databases: the late lane clock
(``tests/faults/lane_clock_late.tcl``) failed the check as it must, with
the window line at 0.18 ns. The gated-group fault
(``tests/faults/gated_group_late.tcl``) did not run: it used
``get_pins -leaf`` as the clock check had, and the check reported
``did not run`` and the target failed. Without the flag, and with the
boundary pins passed over by their property, the fault ran and failed the
check on lane 2's gated ``clk_core`` registers at 5.207 ns against 5.1 ns.

The clock check itself warned 701 times ``object 'NULL' not found`` while
it searched the gated subtrees: the tree builder's dummy loads
(``clkload*``) are buffers whose output drives no net. Their subtree now
ends there without a warning; the figures did not change (check rerun on
top run 13).

Lane run 14 repeated
--------------------

The lane was built again in a fresh clone of ``1055f32`` with an empty
``build/`` (eight threads, as lane run 14), to see that a release build
gives the same lane. Its logs matched lane run 14's up to global routing,
but the final netlist differed in 144 lines: the ECO's register-input
repair (``mend_register_inputs`` in ``flow/common/eco.tcl``) took its
endpoints in the order of their hold slack, and two endpoints on one net
with equal slack came in the other order, so they swapped delay cells. The
repeat read setup +0.493 ns and hold +0.056 ns on the ECO's extraction
against +0.494 ns and +0.045 ns. The repair now takes its pins in name
order. The ECO stage was run again with that change on the same routed
database (lane run 15, ``build/`` of the same clone): again 633 delay cells
at 414 register inputs, setup +0.486 ns and hold +0.045 ns on the ECO's
extraction. Top run 15 is built on its views. Lane run 15 has had no
sign-off run of its own.
