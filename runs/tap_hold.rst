Tap input hold chains: top run 18
=================================

Top run 17 (RTL of ``6c71780``, flow of ``6bf4045``) gave ``SIGNOFF PASS``
at both levels. The own flat timing failed setup at the slow corner by
0.062 ns on ``tap3_data[5]`` into lane 3
(``runs/reports/own_checks_run17.txt``). Top run 18 is the same top built
again from its tree stage on the flow of ``44d753f``, and the own flat
timing passes on it. The lane was not built again, because its tree
database comes out the same byte for byte on the new flow (below). No ECO
script or metal change was written for run 17 or carried into run 18. The
ECO stages of both levels are part of the flow.

Path in top run 17
------------------

The failing path of flat timing (``build/own17/flat/timing_func_slow.log``,
slow corner, functional mode):

.. code-block:: text

   3.50    7.01 ^ input external delay
   0.03    7.04 ^ tap3_data[5] (in)
   0.99    8.03 ^ input1674/X (sg13g2_buf_1)
   2.01   10.04 ^ hold6489/X (sg13g2_dlygate4sd3_1)
   0.53   10.58 ^ u_lane3/input3838/X (sg13g2_buf_1)
   0.64   11.22 ^ u_lane3/hold12360/X (sg13g2_dlygate4sd3_1)
   0.00   11.22 ^ u_lane3/u_input.data_in[5]$_DFF_P_/D (sg13g2_sdfrbpq_1)

``hold6489`` was put in by the top's tree stage. On the final database it
stood 854 um from the lane pin ``u_lane3/tap_data[5]`` and 891 um from the
port buffer ``input1674``, which sits beside the port and below the pin
(``scripts/probes/hold_places.py``, ``runs/reports/tap_hold_probe.txt``).
It stood by lane 3's lower-left corner. The tap's net thus ran about 850 um
west to the delay cell and 850 um back east to the pin. That wire is
behind the 0.99 ns of the port buffer and the 0.53 ns of the lane's own
input buffer, and it adds to the delay cell's 2.01 ns.

Cause
-----

The run 17 records named the suspected cause: a hold repair in a session
with both corners loaded, which the kit's flow notes say can see hold
misses that a one-corner sign-off does not. The probes below test that on
this path. They show that it is not the cause here.

``scripts/probes/tap_hold.tcl`` times the 56 tap pins of the four lanes on
the tree database, first with the top's 168 hold cells from the tree stage
and then with those cells taken out (placement estimates, as the tree
stage's repair sees them). The probe ran once with the fast corner alone
and once with both corners loaded. On top run 17's tree database
(``runs/reports/tap_hold_probe.txt``):

.. list-table:: Tap pins on top run 17's tree database (placement estimates)
   :header-rows: 1

   * - hold cells
     - session
     - fast hold, worst
     - pins under 0.05 ns
     - slow setup, worst
   * - without
     - fast alone
     - -0.144 ns (``u_lane3/tap_sof``)
     - 56 of 56
     - n/a
   * - without
     - slow and fast
     - -0.144 ns (``u_lane3/tap_sof``)
     - 56 of 56
     - +3.498 ns
   * - with
     - fast alone
     - +0.796 ns
     - 0 of 56
     - n/a
   * - with
     - slow and fast
     - +0.796 ns
     - 0 of 56
     - +1.082 ns

Both sessions give the same fast hold at every tap pin. Every tap pin needs
a delay cell at the fast corner alone: the lane's fast view asks for
0.28 ns of hold at ``tap_data[5]``, and the tap comes in at the clock's
mean register arrival with a minimum input delay of 0. Slow hold passes
without any cell (+0.278 ns).

The same probe also times every pin on which a chain of those cells ends
(173 pins: register inputs, and gate inputs where a chain feeds logic), with
the cells taken out. 97 of the 173 are under the 0.05 ns margin with the
fast corner alone, and 147 with both corners loaded. The tap pins are among
the 97. At 53 pins the fast corner reads worse with both corners loaded:
by 0.22 to 0.23 ns at 51 pins, and by 0.38 ns at two. 50 of these pins
need no cell with the fast corner alone, and the other three need less
than the two-corner session asks. They lie on the divided clocks. Among
them are the result register's ``u_out.out_data[17]`` and ``[29]``, and
``u_bridge.qtr_enable``. Flat timing and sign-off pass with these cells
in place (top run 18). For these pins, two corners in one session make the
repair pad more than sign-off needs, as the kit's flow notes describe.
None of them is a tap input. The tree stage already leaves output ports
out of its hold repair for the same reason (``flow/hsd/clock_match.tcl``).
This over-padding is left as it is, because it fails no check. A hold
repair one corner a session at the tree stage would need either a session
with the fast corner alone, where the repair no longer guards slow setup,
or the ECO stage's per-corner lists (``flow/common/eco_measure.tcl``)
brought forward to the tree. It is listed in the README's open items.

The tap failure comes from where the cells stand.
``scripts/probes/hold_places.py`` measures each delay cell's detour: its
distances to its driver and to its farthest load, less the distance from
that driver to that load. On top run 17's tree database, exactly 56 cells
have a detour of more than 100 um. They are the 56 tap chains, and each
runs 1,673 to 1,749 um out of its way. No other delay cell of the top, and
none of the lane's 1,245, goes more than 56 um out of its way.

The tree stage (``flow/common/post_cts.tcl``) moves each input's hold
chain from the pin row to behind its port buffer. It puts the chain at the
mean place of the cells that the chain feeds. For standard cells that
place lies within a few micrometres of their pins. For a lane it is the
lane's lower-left corner, up to 1.6 mm from the tap pins. The move came in
with ``730d4e3``, before top run 16, which had the same chains
(``tap1_data[0]`` passed there by 0.015 ns). So the rebuild
for the frame repair did not bring in the cause. It changed the timing of
these paths enough that one of them failed.

Mend
----

``44d753f``: a load on a hardened block now counts at its pin's place, and
a standard cell's load keeps its cell's place. The tree stage's log says
how many loads are pins of a block:

.. code-block:: text

   [INFO FLW-0957] 57 input hold chains moved behind their port buffers, 56 of their loads at a block's pin
   lane: [INFO FLW-0957] 68 input hold chains moved behind their port buffers, 0 of their loads at a block's pin

The repair itself, its margin of 0.05 ns and its cells are as before: it
put in 168 hold cells in run 17 and again in run 18. The mend acts
wherever the move feeds a block, so it covers all 56 tap inputs. On top
run 18's tree database the largest detour is 56 um (``tap_hold_probe.txt``).
The tap pins' fast hold with the cells is +0.095 ns, and their slow setup
on placement estimates is +2.865 ns, against +1.082 ns in run 17.

The stamp of the lane's tree stage reads ``flow/common/post_cts.tcl``, so ``make lane-cts``
(8 threads) ran the lane's tree stage again. Its ``4_cts.odb`` has the same
MD5 sum as lane run 17's (``53cf4b92308e7502d94ba033f00d0f5f``), so every
later stage of the lane kept its stamp and did not run. Lane run 17's
final database is therefore the lane of this build. Its whole sign-off was
run again on ``44d753f``
(``signoff run signoff/hsd_lane.toml -j 6 --record``): ``SIGNOFF PASS
hsd_lane``, 30 checks, with the same recorded figures
(``runs/reports/hsd_lane_signoff_run17_repeat.txt``).

Top run 18
----------

``make NUM_CORES=8 top`` went from the tree stage to GDS in 64 minutes, on
lane run 17's views. Global routing ended with no overflow (total overflow 0 on every layer). The ECO
stage's own measurements, one corner a session, before its repair
(``5_4_measure_*``):

.. code-block:: text

   run 17: [INFO FLW-0930] hsd_func.sdc, slow alone: setup 0.021 ns, hold 0.167 ns, 2 slew or capacitance misses
   run 18: [INFO FLW-0930] hsd_func.sdc, slow alone: setup 1.428 ns, hold 0.176 ns, 1 slew or capacitance misses
   run 18: [INFO FLW-0930] hsd_func.sdc, fast alone: setup 2.811 ns, hold 0.035 ns, 0 slew or capacitance misses

Its whole sign-off, ``signoff run signoff/hsd.toml -j 8 --record`` through
``scripts/signoff.sh hsd``, gave ``SIGNOFF PASS hsd``, 31 checks, setup
+1.553 ns, hold +0.038 ns, 63.77 mW. Its ``levels`` check read the repeated
lane sign-off (``runs/reports/hsd_signoff_run18.txt``). The own checks of
``scripts/signoff.sh`` ran beside it with the same commands on the same
databases (``runs/reports/own_checks_run18.txt``). Flat timing passes in
both modes at both corners: the worst setup is +0.742 ns at the slow
corner, inside lane 0 (a bank read into the stack capture, as at the
lane's own sign-off). The worst hold is +0.013 ns at the fast corner, at
the top from ``u_ahb.index[12]`` to ``u_ahb.status[2]`` (run 17:
+0.014 ns, from ``scan_in[7]`` to ``u_bridge.stage_peak_min[6]``). The
clock check, scan on both final netlists, phase and registers on the final
netlists and the four-state check pass. Utilization fails as before
(49.9%, ``signoff/pending``). ``make own-checks-catch`` on the same
databases caught every deliberate fault (exit 0).

The global-route stage's own hold repair (ORFS's ``global_route.tcl``)
runs with both corners loaded. It puts delay cells in front of the result
outputs: 552 in front of ``out_data`` and ``out_valid`` in top run 17, and
389 in run 18. Top run 10's count showed that the outputs need none of
them where sign-off looks (``runs/flow_cells.rst``). Sign-off and flat
timing pass with these cells in place. This issue does not change them.

.. list-table::
   :header-rows: 1

   * - figure
     - top run 17 (flow of ``6bf4045``)
     - top run 18 (flow of ``44d753f``)
   * - tap chains with more than 100 um of detour (tree database)
     - 56
     - 0
   * - flat timing, func slow setup / fast hold
     - -0.062 / +0.014 ns
     - +0.742 / +0.013 ns
   * - flat timing, shift slow setup / fast hold
     - +2.722 / +0.014 ns
     - +3.066 / +0.013 ns
   * - worst flat setup across a lane pin, func slow
     - -0.062 ns (``tap3_data[5]``)
     - +1.392 ns
   * - top sign-off setup / hold
     - +0.099 / +0.039 ns
     - +1.553 / +0.038 ns
   * - block power
     - 64.42 mW
     - 63.77 mW
   * - top wire length (sign-off)
     - 1,493,710 um
     - 1,392,880 um
   * - placed standard cells, top / block
     - 10,861 / 107,365
     - 10,650 / 107,154
   * - clock check, worst spread / crossing skew (slow)
     - 0.496 / +0.614 ns
     - 0.510 / +0.679 ns

The crossing skew at the slow corner rose by 65 ps, from ``clk_half`` at
``u_lane0/u_result.res_peak_valid[1]`` to ``clk_qtr`` at the merge. It
stays inside the 0.7 ns limit by 21 ps.
