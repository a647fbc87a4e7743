Flow cells: shared ties, decaps in the fill, hold and repair cells traced
==========================================================================

The lane of release 1.1 (lane run 9) placed 30,608 standard cells against
22,386 at synthesis, and the top (top run 10) 16,123 against 10,088. Most of
the difference is cells that the flow adds: tie cells, repair buffers, hold
delay cells and the clock trees. This record covers the tie cells, the
decaps that the fill left out, and where the hold delay cells and repair
buffers of release 1.1 come from, with a fix tried at the lane's bank
inputs and taken back. The RTL is that of release 1.1 (``7597bde``) throughout. Cell
counts are from ``scripts/size_report.py``; the databases of release 1.1
were read in place.

Runs: lane-12 is the lane from synthesis to GDS with shared ties and decaps
(flow of ``ed3b818``). lane-13 takes lane-12's placement through the tree,
route and ECO stages again with the bank inputs' hold judged on a global
route (flow of ``035b547``, reverted in ``fed795b``).

Shared tie cells
----------------

Every flop of the kit has a reset pin, so a register without a reset has
its ``RESET_B`` tied high, and the SRAMs' BIST, bit-mask and delay pins are
tied too. Synthesis gives one tie cell of each polarity, and ORFS's
floorplan step runs ``repair_tie_fanout``, which makes one tie for every
tied pin. Its ``-max_fanout`` option is accepted but does nothing in this
OpenROAD (26Q2): the command's Tcl body parses the key and never passes it
on.

.. code-block:: text

   repair_tie_fanout lib_port [-separation dist] [-max_fanout fanout] [-verbose]
   sta::parse_key_args "repair_tie_fanout" args keys {-separation -max_fanout} ...
   rsz::repair_tie_fanout_cmd $lib_port $separation $verbose

The flow keeps the one-tie-a-pin step, so that placement sees each tie next
to its pin, and ``flow/common/ties.tcl`` regroups the tied pins after
detailed placement. A group is a pin and its nearest free neighbours,
8 pins at most, all within 32 um of the group's centre. One tie per group is
moved to the legal site nearest the centre while every other cell stays
locked, and the other ties are removed. The spare groups' inputs share ties
the same way, 8 to a tie (18 inputs, so three ties a group in the lane,
where there was one).

The fanout of 8 is Liberty's ``default_max_fanout``, which sign-off applies
to every pin. The tie's output transistor (``sg13g2_tiehi`` P-device
1.155 um wide) is as strong as the pull-up of ``sg13g2_inv_1`` (1.12 um),
so a shared tie net is held as firmly as a net that an ``inv_1`` drives.
Eight ``RESET_B`` pins are 40 fF, and the largest shared tie net came to
61.9 fF with a half-perimeter of 100 um, a fifth of the 0.3 pF default
limit. The distance of 32 um is the side of the square that eight
``sg13g2_sdfrbp_1`` (68.9 um\ :sup:`2`) fill at the lane's 53%, so the
neighbouring bits of one register can share a tie. The tie is a constant,
so no slew or delay is timed on it.

.. code-block:: text

   [INFO FLW-0970] sg13g2_tiehi: 3138 tied pins on 461 ties, 2677 ties removed
   [INFO FLW-0970] sg13g2_tielo: 568 tied pins on 72 ties, 496 ties removed
   [INFO FLW-0973] shared ties legalized, farthest pin 43.3 um from its tie

Grouping by the centre does not hold the 32 um after legalization
everywhere: 183 of the 533 ties have a pin farther than 32 um, 103 of them
at the banks, whose pins lie on the macro edge behind the 10 um halo. The
farthest pin is 43.3 um from its tie; in release 1.1, with a tie for every
pin, it was 38.6 um. The tie nets' fanouts are 8 on 433 ties and fewer on
the rest.

Placement is unchanged by the ties: lane-12's global placement is that of
lane run 9, iteration for iteration, and the placed report differs by at
most 0.02 ns on any path (clk_core to clk_core setup +0.881 ns against
+0.882 ns, no setup miss). The same four bank data inputs are over the
0.6 ns slew limit on placement estimates in both (0.60 to 0.63 ns, mended
by the delay cells after the tree), and no fanout or capacitance limit is
broken. Utilization at placement falls from 52.8% to 51.7% with the ties,
still inside the 50% to 53% that ``make utilization`` holds.

Decaps in the fill
------------------

The fill came after detailed routing and held filler cells only. IHP's
decap cells carry Metal1 fingers of their supply pins across most of their
height, and placed after routing they break M1.b against routed Metal1, as
``signoff help decks`` warns. Placed before detailed routing they are
obstructions that the router keeps clear of.

``flow/common/decaps.tcl`` (``PRE_DETAIL_ROUTE_TCL``) therefore fills every
gap with ``sg13g2_decap_8`` and ``sg13g2_decap_4``, and with
``sg13g2_fill_2`` and ``sg13g2_fill_1`` where less than a decap is left,
before the router starts. That leaves no room for a cell placed later: the
legalizer places nothing over a spacer, and ``remove_fillers`` removes the
decaps with the fill. On lane run 9's placed database, with the gaps
filled, one added delay cell stopped it:

.. code-block:: text

   [WARNING DPL-0037] Use remove_fillers before detailed placement.
   [INFO DPL-0034] Detailed placement failed on the following 3 instances:
   [ERROR DPL-0036] Detailed placement failed.

Every step that adds cells to a filled database now records the spacers,
removes them, makes its change, and puts back each spacer that no cell
overlaps, in its old place (``flow/common/spacers.tcl``). Those are the
antenna repair after the router (``route_antennas.tcl``, in place of
ORFS's own, ``SKIP_ANTENNA_REPAIR_POST_DRT``), the ECO stage
(``flow/common/eco.tcl``, lane and top) and the top's trunk trim
(``flow/hsd/trunk_trim.tcl``). On lane run 9's database, 86,155 spacers
were lifted, 20 delay cells legalized, and 86,089 put back in 3 s;
``check_placement`` passed and the fill then placed 56 filler cells in what
was left. Decaps draw 0.79 nW (``decap_8``) of leakage each at the typical
corner, about 50 uW for a lane.

Lane-11 was routed with the decaps in place. The router started from 6,421
violations (5,892 in lane run 9) and reached none in five iterations; the
antenna repair after it found 3 violations, lifted the spacers, placed its
diodes and put back 81,535 of 81,540 spacers, and the second route ended
clean with no antenna violation. The ECO stage put one buffer on a bank
output and rerouted 178 nets:

.. code-block:: text

   [INFO DPL-0001] Placed 81540 filler instances.
   [INFO FLW-0975] spacers: 81535 of 81540 fill and decap cells put back
   [INFO FLW-0930] before ECO: setup 0.054 ns, hold 0.010 ns, 1 slew or capacitance misses
   [INFO FLW-0975] spacers: 81535 of 81539 fill and decap cells put back
   [INFO FLW-0946] ECO: 180 nets on new or resized cells and their SRAMs, 178 of them lose their wires
   [INFO DPL-0001] Placed 4 filler instances.
   [INFO FLW-0930] 5_route.odb, hsd_lane_func.sdc, extracted: setup 0.056 ns, hold 0.010 ns, 0 slew or capacitance misses

The final lane holds 66,271 decaps and 15,268 filler cells (lane run 9:
76,121 filler cells). The first ECO run of lane-12 failed: its fill after
the route placed 76,136 fillers over the decaps that it had put back.

.. code-block:: text

   [INFO DPL-0001] Placed 76136 filler instances.
   [WARNING DPL-0005] Overlap check failed (76137).
   [ERROR DPL-0033] detailed placement checks failed.

The placer keeps its own picture of the rows from its last command, and
cells made after it are not in that picture. A ``check_placement`` after
the spacers are put back reads the rows again (``ed3b818``); with it the
same step placed 4 fillers and passed. The ECO and final stages of lane-12
were then run again on its routed database, whose route the change does not
touch.

Sign-off's layout and deck checks pass on lane-12's final database and
GDS, decaps and all (``signoff run signoff/hsd_lane.toml --only
drc,routing,placement --out build/so_drc``, and ``--only lvs,antenna
--out build/so_lvs``). DRC took 2,048 s:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 18 s
   PASS  routing      6 of 6 items passed, 1376 s
   PASS  drc          3 of 3 items passed, 2048 s
   PASS  antenna      1 of 1 items passed, 41 s
   PASS  lvs          10 of 10 items passed, 610 s

Hold delay cells traced
-----------------------

Each chain of hold delay cells in the final databases of release 1.1 was
followed to the pins it feeds, and the worst hold path through each was
timed as sign-off times it: on the routed extraction, one corner and one
mode a session (functional mode at the slow and fast corners, shift mode at
the fast corner). The slack less the chain's delay is what the path would
have without the chain. A chain that the path does not need at any corner
or mode is put down to the flow's estimate. Otherwise the deficit is put
down to the lane clock window where the path crosses between ``clk_core``
and ``clk_half`` and needs no more than the window's 0.25 ns, to skew where
the capture clock's lateness covers it, and to a short path where it does
not. "Needed" counts the cells' worth of delay that the deficit takes, at
the chain's own delay per cell.

.. list-table:: Lane run 9, 1,147 hold delay cells
   :header-rows: 1

   * - pins fed
     - cause
     - cells
     - needed
   * - bank data inputs
     - estimate (not needed)
     - 577
     - 0
   * - bank data inputs
     - skew (bank clock after the pack register's)
     - 183
     - 59
   * - bank data inputs
     - short path (the SRAM's hold time)
     - 92
     - 62
   * - bank address and control
     - short path
     - 71
     - 71
   * - bank address and control
     - estimate or skew
     - 29
     - 3
   * - register data
     - lane clock window
     - 77
     - 77
   * - register data
     - short path
     - 44
     - 44
   * - register data
     - estimate (not needed)
     - 72
     - 0
   * - scan data
     - estimate (not needed)
     - 2
     - 0

The bank data inputs take 852 of the lane's 1,147 cells, and the routed lane
needs about 121 cells' worth of them. They go in after the tree, on
placement estimates, with a margin of 0.60 ns (``HSD_MACRO_HOLD_MARGIN``),
because the estimate gives their long nets about three times their routed
slew and reads their hold up to 0.53 ns above the route (lane run 4,
``runs/closure.rst``). The margin is right for the worst pins and about
0.45 ns too much for most of the others. Everything else in the lane is the
constraints' own: the lane clock window at the crossings, and the SRAMs'
hold time at their address and control pins.

.. list-table:: Top run 10, 2,252 hold delay cells
   :header-rows: 1

   * - pins fed
     - cause
     - cells
     - needed
   * - scan data of the top's flops
     - estimate (not needed)
     - 1,040
     - 0
   * - output ports
     - estimate (not needed)
     - 571
     - 0
   * - register data (284 of 331 chains at crossings)
     - estimate (not needed)
     - 327
     - 0
   * - calibration macro inputs
     - estimate (not needed)
     - 189
     - 0
   * - calibration macro inputs
     - skew
     - 24
     - 13
   * - lane tap inputs
     - estimate (not needed)
     - 100
     - 0
   * - scan data
     - short path
     - 1
     - 1

At the top, 14 cells' worth of the 2,252 are needed where sign-off looks.
The top repairs hold after its tree with both corners loaded and a margin
of 0.20 ns, and in such a session a divided clock takes the slow corner's
latency up to its divider at the fast corner too. On top run 10's tree
database, the output port ``out_data[14]`` reads a hold requirement of
3.92 ns with both corners loaded and 1.67 ns with the fast corner alone:

.. code-block:: text

   slow fast out_data[14]: out_data[14] (output)   3.92    3.92    0.00 (MET)
   fast      out_data[14]: out_data[14] (output)   1.67    3.92    2.25 (MET)

The scan data paths (``Q`` to the next flop's ``SCD``) need no cell at the
0.05 ns hold uncertainty of either mode; the 0.20 ns margin puts one on
nearly every one of them.

Repair buffers traced
---------------------

The repair buffers are almost all in place by the end of placement (lane run
9: 2,529 at placement, 2,537 at the end). Each buffer tree was followed
from its root driver to its sinks, and its size compared with the smallest
tree that keeps every pin at a fanout of 8.

.. list-table:: Repair buffers at placement, release 1.1
   :header-rows: 1

   * - nets
     - lane run 9
     - top run 10
   * - decoded enables and selects over 8 loads
     - 275 nets, 1,994 buffers (smallest trees 1,967)
     - 176 nets, 1,013 (991)
   * - nets from input ports (``scan_enable``, and in the lane the reset)
     - 713 buffers on 4,234 pins (607)
     - 269 on 1,638 pins (235)
   * - nets of 8 loads or fewer, for slew and capacitance
     - 150 nets, 414 buffers
     - 265 nets, 474 buffers

The fanout trees are within 2.5% of the smallest possible, so they are the
fanout limit's own cost. The short-fanout nets are long: the pack word
runs from ``u_pack`` to all four banks (seven loads, 2,400 to 2,650 um of
half-perimeter, five to seven buffers each), and at the top the
configuration bus runs across the strip to the four lanes (about 6,200 um,
four buffers each). Both follow from the floorplan and the RTL, which this
release keeps, so no repair buffer is taken out. The scan enable tree is
14% over its smallest size and is counted apart from the repair buffers.

Hold at the bank inputs judged on a global route (reverted)
-----------------------------------------------------------

The tree stage now times each macro input twice, on placement estimates and
on a global route (``HSD_MACRO_HOLD_ROUTED``), and the pin's margin grows by
whatever the estimate reads above the route. The margin itself is 0.15 ns
for every bank input, the margin that the ECO stage holds on the
extraction. The delay cells still go in on placement estimates, one at a
time, as before.

.. code-block:: text

   [INFO FLW-0955] macro inputs: the placement estimate reads hold up to 0.549 ns above the global route
   [INFO FLW-0953] 160 delay cells in front of macro inputs under 0.15 ns of hold on placement estimates

Against 818 cells with the 0.60 ns margin on the same placement (lane-12),
the bank inputs came out the same on a global route of the tree database:

.. list-table:: Bank inputs after the tree, timed on a global route (both corners)
   :header-rows: 1

   * - run
     - delay cells at macro inputs
     - worst hold
     - under 0.15 ns
     - setup WNS
   * - lane-12 (0.60 ns margin on the estimate)
     - 818
     - +0.088 ns
     - 4 of 304
     - -0.350 ns
   * - lane-13 (0.15 ns over the global route)
     - 160
     - +0.093 ns
     - 6 of 304
     - -0.236 ns

The extraction of lane-13's route shows that the global route takes out
less of the estimate's error than lane run 4's figures promised (0.49 of
0.53 ns there). Over the 256 data inputs, the global route of the tree
database reads hold a median 0.195 ns above the extraction (0.277 ns at the
90th percentile, 0.437 ns at most), against 0.213, 0.371 and 0.486 ns for
the placement estimate. The address and control pins lose 0.089 ns at the
median. So 150 data inputs came to the ECO stage under its 0.15 ns and 18
of them under zero (worst -0.078 ns), and the stage mended them on the
extraction:

.. code-block:: text

   [INFO FLW-0930] before ECO: setup 0.191 ns, hold -0.043 ns, 0 slew or capacitance misses
   [INFO FLW-0935] ECO: 215 delay cells in front of 113 macro inputs
   [INFO FLW-0946] ECO: 888 nets on new or resized cells and their SRAMs, 673 of them lose their wires
   [INFO FLW-0930] 5_route.odb, hsd_lane_func.sdc, extracted: setup 0.198 ns, hold 0.008 ns, 0 slew or capacitance misses

The bank inputs end with 375 delay cells against 818 in lane-12, and the
lane with 700 hold delay cells against 1,146. The price is a larger ECO
route: 673 nets lose their wires against 178, the router starts from 1,336
violations against 153, and with a round of antenna repair the ECO stage
took 87 minutes against 32 (4 threads each, the two running side by side).
Setup on the extraction is +0.198 ns against +0.056 ns. A margin taken from
the measured loss (about 0.3 ns over the global route, the 90th percentile
plus the ECO's 0.15 ns) would put most of the ECO's cells back before the
first route; it was not run.

Sign-off's antenna check then failed on lane-13 (``--only
drc,routing,antenna``, run in a copy of the tree):

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 51 s
         fail nets: 2 nets break an antenna rule: net13605 on Metal3 at eco_hold_54_214254/A
         (ratio 990.24, at most 200.00), net13625 on Metal3 at cts_macro_hold_60_214062/A (ratio 321.47, at most 200.00)

The ECO stage repaired antennas once and routed again, and that route broke
the rule at two of its new delay cells. The change is reverted
(``fed795b``), so the lane keeps lane-12's 0.60 ns on the estimate, and the
ECO stage and the top's trunk trim now repeat the repair until
``check_antennas`` is clean, five rounds at most, as the route stage does
(``fe8fd73``). That loop has not yet met an ECO that needs a second round.

Proposed for the top
--------------------

The top's hold repair after the tree should be timed one corner a session,
as its ECO stage already does (``flow/common/eco_measure.tcl``): measure
every endpoint's hold per corner and mode on the tree database, and insert
the delay cells from those lists in the session that keeps both corners for
setup. With the divided clocks' artefact gone, the 0.20 ns margin can be
set from the loss measured between tree and route. None of this was run:
the top's tree stage took 3 h 20 min in top run 10.

Proposed for the lane
---------------------

The bank inputs' margin can come down where the loss is measured on the
extraction rather than guessed: about 0.3 ns over a global route (the 90th
percentile of lane-13's loss plus 0.15 ns), with the ECO's antenna loop of
``fe8fd73``, is the next attempt. Lane-12 puts the saving at up to 440
cells a lane.

Cells by kind
-------------

.. list-table:: hsd_lane, placed standard cells by kind
   :header-rows: 1

   * - kind
     - lane run 9, placed
     - lane run 9, final
     - lane-12, placed
     - lane-12, final
     - lane-13 (reverted), tree
     - lane-13 (reverted), final
   * - flop
     - 3,639
     - 3,639
     - 3,639
     - 3,639
     - 3,639
     - 3,639
   * - clock gate
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - logic
     - 16,908
     - 16,908
     - 16,908
     - 16,908
     - 16,908
     - 16,908
   * - tie
     - 3,706
     - 3,706
     - 533
     - 533
     - 533
     - 533
   * - repair buffer
     - 2,529
     - 2,537
     - 2,529
     - 2,534
     - 2,529
     - 2,533
   * - hold delay
     - 0
     - 1,147
     - 0
     - 1,146
     - 413
     - 700
   * - clock buffer
     - 0
     - 1,241
     - 0
     - 1,253
     - 1,253
     - 1,253
   * - port buffer
     - 241
     - 241
     - 241
     - 241
     - 241
     - 241
   * - scan enable tree
     - 593
     - 594
     - 593
     - 593
     - 593
     - 593
   * - spare
     - 594
     - 594
     - 726
     - 726
     - 726
     - 726
   * - scan lockup latch
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
   * - placed standard cells
     - 28,211
     - 30,608
     - 25,170
     - 27,574
     - 26,836
     - 27,127
   * - antenna diode
     - 0
     - 185
     - 0
     - 172
     - 0
     - 197
   * - decap
     - 0
     - 0
     - 0
     - 66,271
     - 0
     - 66,664
   * - fill
     - 0
     - 76,121
     - 0
     - 15,268
     - 0
     - 15,529
   * - standard-cell area (um2)
     - 449,880
     - 513,092
     - 427,745
     - 491,018
     - n/a
     - 484,432

Clock buffers include the balance buffers on ``clk_half`` and the
``clk_core`` port buffer, which the earlier count put under "other".
Per lane, the ties save 3,173 cells (3,034 net, lane-12 against lane run 9,
with the spares' extra ties and 12 more clock buffers), so the four lanes
place about 12,100 fewer cells than in release 1.1. The top was not
rebuilt; its 1,484 ties would come to about 250 by the same rule.

What failed or went unchecked
-----------------------------

- The top was not run with any of these changes. Its tree stage (3 h 20 min
  in top run 10), trunk trim and ECO stage now lift and put back the
  spacers; the trim's and the ECO's code paths were run on the lane only.
- lane-13 ran drc, routing and antenna only (antenna failed, above);
  lane-12 passed placement, routing, drc, lvs and antenna.
- Neither lane ran the whole sign-off (timing, power, IR drop, the own
  checks). The flow's own extraction met setup and hold at both corners.
- The first ECO of lane-12 and of lane-13 failed on the fill after the
  route (DPL-0033, above); both were run again from their routed databases
  with ``ed3b818``.
- The tie distance of 32 um is the grouping radius; after legalization
  183 of 533 ties have a pin up to 43.3 um away.
