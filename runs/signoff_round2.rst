Second round to GDS and sign-off (lane run 4, top run 6)
========================================================

RTL of the freeze, ``7597bde``, unchanged. Both levels were built again to
GDS with the flow changes listed below, and ``signoff run`` ran whole on
each. Figures are sign-off's unless a line says the flow's own.

Flow changes of this round
--------------------------

- ECO stage (``flow/common/eco.tcl``). It had timed the routed block with
  no wire parasitics: ``extract_parasitics`` only annotates the database,
  and STA needs the SPEF read back. It now extracts, scales by 1.12 (slow)
  and 0.88 (fast) as sign-off does, and reads the SPEF for each corner; its
  figures then matched sign-off's (lane before the ECO: setup 0.627 ns and
  hold -0.121 ns in the flow, 0.625 and -0.118 ns in sign-off run 3).
- Lane ECO in a targeted mode: delay cells in front of each bank input
  under 0.15 ns of hold, the smallest at the pin; a buffer beside each bank
  output loaded over 80% of its 64 fF limit; then the whole lane routed
  again, with one round on the new global route (more delay cells, sizing
  for setup).
- Top ECO: repair on placement estimates (long wires of the lanes'
  configuration bus), then rounds on global-route estimates with an
  incremental global route; the shift-mode output ports are measured in a
  session of their own (``flow/common/eco_measure.tcl``).
- Scan lockup latch in the lane at the end of chain 1, so that the top
  joins the lanes' scan pins by wire (equivalence and RTL comparison of the
  top then pass). ``scan_out[1]`` keeps a clk_core budget with 2.0 ns
  outside, since the latch opens at the falling edge.
- Top grid: the TopMetal1 pair pitch and offset are chosen so that each
  short row segment (channels, beside the calibration macros) holds a VDD
  and a VSS strap: 25.36 um, offset 6.98 um, 1.40 um of room at least, 0
  PDN-0110 warnings (214 before).
- Top clocks (``flow/hsd/clock.tcl``, ``clock_match.tcl``): a root buffer
  beside each divider gate; the out_clk port buffer and the calibration
  macros held off the tree build (CTS-0105 had skipped the ``clk_half``
  local root), the macros then hung beside the nearest ``clk_qtr`` leaf;
  the earlier trunk delayed to the later one at the lanes' registers (4
  buffers on ``clk_half`` in run 6).
- Antenna diodes at the top's own inputs; no spare flops at the top.

Lane run 4
----------

Flow of commit ``95cadc3`` for the ECO stage's round (the placement, tree
and first route are those of ``892f253``, whose stages the later commits
leave unchanged in content for the lane). Before the ECO the routed lane
had setup +0.738 ns and hold -0.118 ns at 33 bank inputs in the flow's
extraction. The ECO put 57 delay cells in front of them and a buffer beside
``g_bank[1]`` ``A_DOUT[56]`` (51.6 fF), and routed the lane again (no
violation). On the new global route the flow read setup +0.468 ns and hold
+0.049 ns with every bank input at 0.15 ns or more; after detailed routing
it read +0.062 and -0.011 ns. The new route moves slack by up to 0.67 ns
(a buffer chain of the arbiter's slot select), so a repair judged before
it does not hold after it.

``signoff run signoff/hsd_lane.toml`` (whole, 2,562 s at 4 cores): 26
checks pass, among them DRC, LVS, routing, antenna, grid, IR drop, power,
equivalence, RTL against netlist, gate-level simulation, crossings, clocks,
bench, coverage and mutants. Setup +0.772 ns (slow). Open:

.. code-block:: text

   OPEN  slack   hold/func/slow_1p08V_125C: -0.033579 ns, u_pack.word[23]$_DFFE_PP_/Q to g_bank[0].u_bank.u_macro/A_DIN[23]; 1 of 7583 endpoints
                 hold/func/fast_1p32V_m40C: -0.015066 ns, same pin
   FAIL  electrical   nothing fails under the pending row hsd_lane:electrical: remove the row

The electrical row was stale (the capacitance at the bank outputs is
mended) and is removed; the run is repeated with the list as it stands
(run 5 below).

Lane run 5 (the same build, sign-off again)
-------------------------------------------

``signoff run signoff/hsd_lane.toml -j 4 --record``, whole (2,731 s):
``SIGNOFF OPEN hsd_lane``, 27 checks pass, open only the hold miss above
(``runs/reports/hsd_lane_signoff_run5.txt``). Its figures are in
``runs/signoff.csv``.

Top run 6
---------

Flow of commit ``95cadc3``, on the lane views of run 4's first ECO round
(same pins and floorplan; the run 4 lane GDS and views are merged and read
at sign-off). Clock match at the tree (slow, placement estimates): lanes'
registers at 3.312 ns on ``clk_core`` and 2.853 ns on ``clk_half`` before
matching, 4 delay buffers on the ``clk_half`` trunk; the top's registers
delayed to the lanes'. The flow's own figures after the ECO (one session
with both corners) are not sign-off's: it read setup -0.460 ns where
sign-off reads +0.9 ns, since with several corners loaded a divided clock
takes the slow corner's latency up to its divider.

``signoff run signoff/hsd.toml -j 8 --record``, whole (4,174 s, most of it
DRC): 26 checks pass, among them DRC, routing, antenna, grid (VSS now in
one piece), IR drop, power, equivalence and RTL against netlist (the
lockup latch now in the lane), crossings, clocks (tree, clock slew, port
skew), gate-level simulation, bench, coverage, mutants and macros. Setup
+1.182 ns (slow). What did not pass (``runs/reports/hsd_signoff_run2.txt``):

.. code-block:: text

   FAIL  slack        hold/func/slow_1p08V_125C: -0.084352 ns, u_bridge.cal_wdata[12]$_DFFE_PP_/Q to u_calib.u_cal0.u_macro/A_DIN[12]; 2 of 3822 endpoints
                      hold/func/fast_1p32V_m40C: -0.021561 ns, same path; the shift mode alike
   OPEN  electrical   slew/func/slow_1p08V_125C: u_calib.u_cal1.u_macro/A_ADDR[6] 0.5981 ns (at most 0.5952)
                      port_buffers: clk_core meets logic with no buffer or pad between
   OPEN  levels       hsd_lane: build/signoff/hsd_lane/report.json says FAIL (run 4; run 5 is OPEN)
   FAIL  lvs          nothing fails under the pending row hsd:lvs: remove the row
   FAIL  record       nothing fails under the pending row hsd:record: remove the row

LVS and the record passed once the lane's run showed it clean and the
run wrote its figures; both rows are removed. The calibration macro hold
miss was not in the list when the run started and is listed now. The
ECO stage's global-route rounds saw no macro input under its margin in
their multi-corner session; sign-off, one corner at a time, does.

Own checks on the final databases of run 6 and lane run 4
---------------------------------------------------------

.. code-block:: text

   CLOCKS PASS: slow: insertion/spread clk_core 3.379/0.378, clk_half 3.428/0.241, clk_qtr 3.391/0.232, hclk 1.105/0.085 ns,
                crossing skew +0.363 ns; fast: clk_core 1.520/0.125, clk_half 1.595/0.196, clk_qtr 1.549/0.147,
                hclk 0.505/0.054 ns, crossing skew +0.158 ns
   UTILIZATION PASS: lane 52.8%, channels 30.00 40.00 40.00 30.00 um
   SCAN PASS: 4 chains, 1217 shifts at 40 ns          (lane final netlist)
   SCAN FAIL: 1 failed checks                         (same, one flop bypassed by tests/faults/scan_broken_chain.tcl)
   SCAN PASS: 8 chains, 3767 shifts at 40 ns          (top and lane final netlists)
   PHASE PASS: 6 releases, 1166 gate edges and 440 enable changes checked   (final netlists)
   FLAT FAIL: func slow: setup +0.808 hold -0.134 ns; func fast: setup +2.900 hold -0.115 ns;
              shift slow: setup +2.795 hold -0.134 ns; shift fast: setup +6.135 hold -0.115 ns

The scan bench now samples the outputs midway through the low phase: with
the lockup latch at the end of the lane's chain 1, sampling at the falling
edge read that chain one bit late. Flat timing finds hold misses that
neither level's own run sees: inside the lanes, ``clk_core`` registers that
drive ``clk_half`` registers with no logic between (``u_config.peak_min``
to ``u_peak.threshold``, -0.13 ns). The top matched its two trunks at the
lanes' mean register arrival, so ``clk_half`` reaches the lane pins about
0.9 ns after ``clk_core`` (0.4 ns of lane latency difference and 0.45 ns of
trunk routing that the placement estimate missed), while the lane was
signed off with both clocks arriving together. The next top build should
match the trunks at the lane pins and measure them after routing. Flat
timing also shows the bank and calibration macro hold misses above.

The clock check passed on a trial top as well, routed on the previous lane
(spread at most 0.38 ns, crossing skew 0.49 ns), where the first round's
top had read 1.43 ns and 0.97 ns.
