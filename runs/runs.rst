Runs
====

One row per run that reached a stage, newest last. Slack is setup at the
slow corner in ns, with ideal clocks at placement; hold is the worst hold
slack at the same point. Area is standard-cell area in um\ :sup:`2`.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - lane-1
     - hsd_lane
     - before ``2ddf07a``
     - placement
     - +0.58
     - 0
     - -0.36
     - n/a
     - n/a
     - 444,185
     - :doc:`lane_placement`
   * - lane-2
     - hsd_lane
     - ``52d3e0c``
     - global route (trial)
     - -1.32
     - -47.2
     - n/a
     - 0
     - n/a
     - n/a
     - :doc:`lane_global_route`
   * - lane-3
     - hsd_lane
     - ``2ddf07a``
     - placement
     - +0.90
     - 0
     - -0.36
     - n/a
     - n/a
     - 449,485
     - :doc:`lane_placement`
   * - lane-4
     - hsd_lane
     - ``2ddf07a`` (flow of ``482e46e``)
     - detailed route (trial)
     - +0.55
     - 0
     - +0.03
     - 0
     - 0
     - n/a
     - :doc:`lane_global_route`
   * - top-1
     - hsd
     - ``2ddf07a``
     - placement
     - +2.24
     - 0
     - -0.23
     - n/a
     - n/a
     - 203,449
     - :doc:`lane_placement`
   * - top-2
     - hsd
     - ``2ddf07a`` (flow of ``00d1f8a``)
     - global route (trial)
     - +0.97
     - 0
     - +0.28
     - 7,989
     - n/a
     - n/a
     - :doc:`top_clock_route`
   * - top-3
     - hsd
     - ``2ddf07a`` (end channels)
     - global route (trial)
     - -0.48
     - -113.9
     - n/a
     - 0
     - n/a
     - n/a
     - :doc:`top_clock_route`
   * - lane-5
     - hsd_lane
     - ``2ddf07a`` (flow of ``00d1f8a``)
     - GDS, whole sign-off
     - +0.71
     - 0
     - -0.15
     - 0
     - 0
     - 498,127
     - :doc:`lane_signoff`
   * - lane-6
     - hsd_lane
     - ``7597bde`` (flow of ``8420296``)
     - GDS, whole sign-off
     - +1.07
     - 0
     - -0.12
     - 0
     - 25,252 (open)
     - 498,501
     - :doc:`lane_signoff`
   * - top-4
     - hsd
     - ``7597bde`` (flow of ``8420296``)
     - GDS, sign-off (partial)
     - +1.13
     - 0
     - +0.33 (shift -0.04)
     - 0
     - not finished
     - n/a
     - :doc:`top_clock_route`
   * - lane-7
     - hsd_lane
     - ``7597bde`` (flow of ``95cadc3``)
     - GDS, whole sign-off (runs 4, 5)
     - +0.77
     - 0
     - -0.03
     - 0
     - 0
     - 499,550
     - :doc:`signoff_round2`
   * - top-5
     - hsd
     - ``7597bde`` (flow of ``1a168af``)
     - GDS, sign-off (slack, electrical, clocks only)
     - +0.90
     - 0
     - -0.04
     - 0
     - n/a
     - n/a
     - :doc:`signoff_round2`
   * - top-6
     - hsd
     - ``7597bde`` (flow of ``95cadc3``)
     - GDS, whole sign-off
     - +1.18
     - 0
     - -0.08
     - 0
     - 0
     - 269,470
     - :doc:`signoff_round2`
   * - lane-8
     - hsd_lane
     - ``7597bde`` (flow of ``ba9069c``)
     - GDS, sign-off (whole run, one stale pending row)
     - +0.26 (flow)
     - 0
     - +0.01 (flow)
     - 0
     - n/a
     - n/a
     - :doc:`closure`
   * - top-7
     - hsd
     - ``7597bde`` (flow of ``efe1fac``)
     - GDS, sign-off (slack, electrical, clocks, goals only)
     - +1.42
     - 0
     - +0.15
     - 0
     - n/a
     - n/a
     - :doc:`closure`
   * - lane-9
     - hsd_lane
     - ``7597bde`` (flow of ``3594148``)
     - GDS, whole sign-off and release run (SIGNOFF PASS)
     - +0.30
     - 0
     - +0.02
     - 0
     - 0
     - 513,092
     - :doc:`closure`
   * - top-8
     - hsd
     - ``7597bde`` (flow of ``a7fa194``)
     - ECO stage (three capacitance misses in the flow's extraction)
     - +1.44 (flow, slow alone)
     - 0
     - +0.07 (flow, fast alone)
     - 0
     - n/a
     - n/a
     - :doc:`closure`
   * - top-9
     - hsd
     - ``7597bde`` (flow of ``b6662a9``)
     - GDS (ECO stage of top-8 again), whole sign-off (SIGNOFF PASS)
     - +1.42
     - 0
     - +0.15
     - 0
     - 0
     - 268,076
     - :doc:`closure`
   * - top-9 trim probe
     - hsd
     - ``7597bde`` (trim of ``fbd856b`` on top-9's routed database)
     - trunk trim and detailed route (lane clock window +0.02 to +0.07 ns slow, from +0.17 to +0.47)
     - +1.44 (flow, slow alone)
     - 0
     - +0.07 (flow, fast alone)
     - n/a
     - 0 (router)
     - n/a
     - :doc:`closure`
   * - top-10
     - hsd
     - ``7597bde`` (flow of ``636286d``)
     - GDS from the tree stage (trunk spacing rule, trim), whole sign-off (SIGNOFF PASS); first ECO failed (DRT-0206)
     - +1.52
     - 0
     - +0.10
     - 0
     - 0
     - 268,475
     - :doc:`closure`
   * - lane-10
     - hsd_lane
     - ``7597bde`` (flow of ``636286d``)
     - one ``make signoff`` from a clean clone: GDS, views, whole sign-off (SIGNOFF PASS); lane run 9 repeated
     - +0.30
     - 0
     - +0.02
     - 0
     - 0
     - 513,092
     - :doc:`release`
   * - top-11
     - hsd
     - ``7597bde`` (flow of ``636286d``)
     - the same ``make signoff``: GDS, whole sign-off (SIGNOFF PASS), own checks and faults pass; top run 10 repeated
     - +1.52
     - 0
     - +0.10
     - 0
     - 0
     - 268,475
     - :doc:`release`
   * - lane-9 and top-10 antenna values
     - both
     - ``7597bde`` (flow of ``636286d`` with ``scripts/antenna_values.py``)
     - lane views and hand-off written again with antenna values on every pin; top antenna check on a copy with the lane values (PASS, no note)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`antenna_values`
   * - lane-12
     - hsd_lane
     - ``7597bde`` (flow of ``ed3b818``)
     - GDS with shared ties and decaps (ECO and final run again after the fill fix); placement, routing, drc, lvs and antenna pass
     - +0.056 (flow, extracted)
     - 0
     - +0.010 (flow, extracted)
     - n/a
     - 0
     - 491,018
     - :doc:`flow_cells`
   * - lane-13
     - hsd_lane
     - ``7597bde`` (flow of ``035b547``, reverted)
     - lane-12's placement to GDS, bank input hold over a global route; antenna fails at two ECO delay cells
     - +0.198 (flow, extracted)
     - 0
     - +0.008 (flow, extracted)
     - n/a
     - 0 (router)
     - 484,432
     - :doc:`flow_cells`
   * - lane-11
     - hsd_lane
     - RTL of ``a54db09`` with ``33d2a73`` (flow of ``c0e706d``)
     - gated RTL, ``buf_4``/``buf_8`` tree, ties and decaps, to GDS: detailed route with no violation, ECO run again with the new fill; hold still missed, not signed off
     - +0.492 (flow, extracted, after ECO)
     - n/a
     - -0.144 (flow, extracted, after ECO)
     - 0
     - 0 (router)
     - n/a
     - :doc:`recovery`
   * - top-12 (trial)
     - hsd
     - RTL of ``a54db09`` with ``33d2a73`` (flow of ``a36ca6c`` and fixes), lane views of lane-11's tree database
     - stopped at the tree stage (``GRT-0116`` in the clock matching, then ``reset_path``); after both fixes, through routing, trim and the ECO's measurements, then stopped; timing not used
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`recovery`
   * - lane-14
     - hsd_lane
     - RTL of ``a54db09`` with ``33d2a73`` (flow of ``a36ca6c``)
     - lane-11's tree routed again; ECO with 633 delay cells at 414 register inputs; GDS and views; whole sign-off: 28 checks pass, ``goals`` (stale pending row) and ``record`` (release 1.1's figures) fail
     - +0.544 (sign-off)
     - 0
     - +0.056 (sign-off)
     - 0
     - 0
     - 456,250
     - :doc:`recovery`

   * - top-13
     - hsd
     - RTL of ``a54db09`` with ``33d2a73`` (flow of ``9d62fd1``), lane-14 views
     - GDS after a stop in the ECO (filler names, fixed); sign-off ``--only`` without routing, drc, rtl and the bench groups: 20 checks pass, ``goals`` not judged; flat timing passes; 63.87 mW
     - +0.551 (sign-off)
     - 0
     - +0.036 (sign-off)
     - 0
     - n/a (router 0)
     - 229,440
     - :doc:`recovery`
   * - top-14
     - hsd
     - flow of ``ec88001`` (tree buffers 200 um apart, ``clk_qtr`` by the midpoint), lane-14 views
     - GDS; clock check fails (crossing skew -0.984 ns at a FIFO gate); whole sign-off: ``electrical`` (fanout 9), ``clocks`` (179 ps typical slew) and ``lvs`` (no lane sign-off in that build) fail, 23 others pass
     - +0.352 (flow)
     - 0
     - n/a
     - 0
     - 0
     - n/a
     - :doc:`recovery`
   * - lane-14 repeat, lane-15
     - hsd_lane
     - fresh clone of ``1055f32``; ECO again at ``0c8f723``
     - repeat: same as lane-14 to global route, ECO order of equal slacks differs (144 netlist lines); lane-15: ECO in name order, GDS and views
     - +0.486 (flow)
     - 0
     - +0.045 (flow)
     - 0
     - n/a
     - n/a
     - :doc:`recovery`

   * - top-15
     - hsd
     - flow of ``c5fd65f`` (FIFO subtrees rebuilt, ``clk_qtr`` trimmed on the extraction), lane-15 views
     - GDS; clock check and flat timing pass; sign-off ``--only`` without routing, drc, rtl and the bench groups: 20 checks pass, ``levels`` and ``lvs`` among them
     - +0.235 (sign-off)
     - 0
     - +0.027 (sign-off)
     - 0
     - n/a
     - n/a
     - :doc:`recovery`

   * - lane-16
     - hsd_lane
     - RTL of ``cc61a13``, flow of ``433c69d``; routed again on the flow of ``f83d80a`` (fill of every row segment)
     - GDS, views from annotated parasitics; whole sign-off ``SIGNOFF PASS``, 30 checks
     - +0.716 (sign-off)
     - 0
     - +0.059 (sign-off)
     - 0
     - 0
     - n/a
     - :doc:`frame_repair`
   * - top-16a
     - hsd
     - RTL of ``cc61a13``, flow of ``53c1901``
     - global route stopped (GRT-0116), the ``hclk`` tree's rule over a macro edge
     - n/a
     - n/a
     - n/a
     - 396
     - n/a
     - n/a
     - :doc:`frame_repair`
   * - top-16b, top-16c
     - hsd
     - flow of ``f617b64``, then ``433c69d`` (lane views with parasitics)
     - GDS; 16b: clock check failed (``clk_half`` spread 0.769 ns); 16c: whole sign-off failed ``drc`` (18 markers in unfilled row segments)
     - +0.077 (16c, sign-off)
     - 0
     - +0.053 (16c, sign-off)
     - 0
     - 18
     - n/a
     - :doc:`frame_repair`
   * - top-16
     - hsd
     - flow of ``f83d80a`` (fill of every row segment), lane-16 views
     - GDS; whole sign-off ``SIGNOFF PASS``, 31 checks; own checks pass but utilization
     - +0.106 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0
     - 0
     - n/a
     - :doc:`frame_repair`
   * - lane-17a
     - hsd_lane
     - RTL of ``6c71780``, flow of ``1292db2``
     - GDS; whole sign-off failed ``slack``: hold -0.006 ns at ``u_window.upper_right[226]/D`` (fast), left by the ECO round's reroute
     - +0.748 (sign-off)
     - 0
     - -0.006 (sign-off)
     - 0
     - 0
     - n/a
     - :doc:`frame_repair`
   * - lane-17
     - hsd_lane
     - lane-17a with the ECO stage's second round (flow of ``6bf4045``)
     - GDS, views; whole sign-off ``SIGNOFF PASS``, 30 checks
     - +0.747 (sign-off)
     - 0
     - +0.059 (sign-off)
     - 0
     - 0
     - n/a
     - :doc:`frame_repair`
   * - top-17a
     - hsd
     - RTL of ``6c71780``, flow of ``1292db2``, lane-17a views
     - GDS; ``--only slack`` passed (setup +0.102, hold +0.039); not used
     - +0.102 (sign-off)
     - 0
     - +0.039 (sign-off)
     - 0
     - n/a
     - n/a
     - :doc:`frame_repair`
   * - top-17
     - hsd
     - flow of ``6bf4045``, lane-17 views
     - GDS; whole sign-off ``SIGNOFF PASS``, 31 checks; own checks pass but flat timing (setup -0.062 ns) and utilization
     - +0.099 (sign-off)
     - 0
     - +0.039 (sign-off)
     - 0
     - 0
     - n/a
     - :doc:`frame_repair`
   * - top-18
     - hsd
     - flow of ``44d753f`` from the tree stage, lane-17 views (lane tree database unchanged, its sign-off repeated: ``SIGNOFF PASS``, 30 checks)
     - GDS; whole sign-off ``SIGNOFF PASS``, 31 checks; own checks pass, flat timing among them (setup +0.742 ns), but utilization
     - +1.553 (sign-off)
     - 0
     - +0.038 (sign-off)
     - 0
     - 0
     - 219,802
     - :doc:`tap_hold`

Function runs (bench, mutants) are in :doc:`function`. ``notes_flow.md``
keeps the raw notes of the first flow runs: commands, stage times and
memory, and the findings along the way.
