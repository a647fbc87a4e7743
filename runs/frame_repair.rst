Frame fault repair: lane run 16 and top run 16
===============================================

Three faults of the frame handling were found at the ports of ``hsd`` on
the RTL of release 1.2 as laid out in lane run 15 and top run 15 (RTL of
``ca2f30b``). Each gave wrong result words with no status bit. The repair
changes the RTL of both levels (``cc61a13``), so both were built again from
an empty build folder, and both were signed off again on the new
databases. No ECO or metal change of the earlier layout is carried over:
the ECO stages of both levels are part of the flow and ran again in these
runs, and no other ECO script was written for runs 15.

Causes and mends
----------------

Misplaced start of frame. ``hsd_lane_input`` takes the ring slot from the
frame row, so a misplaced start of frame makes the lane write its new
strip 0 into slot 0 at four cycles a column. The strip in progress went on
reading slot 0 at 16 cycles a column when its number was 0 or 1 mod 4, and
the write overtook the read after about 50 columns. The lane now ends its
strip at its own misplaced start of frame and takes no strip start without
``seq_first`` until the next frame. The other lanes finish the strip, and
the merge drops rounds in which some lanes have no result. ``TAG_ERR``
still flags differing tags of valid results.

Stale strip reports. ``hsd_sequencer`` cleared its counts when a frame was
taken from idle, and a lane that was still writing the last strip of a
dropped or cut frame reported it about four cycles later, which counted as
strip 0 of the new frame. After the counts are cleared, a report that comes
within 64 cycles of its lane's start of frame is no longer counted. A
lane's strip 0 takes at least 2,048 cycles.

Frame settings. ``hsd_config_bridge`` copied ``FRAME``, ``PEAK_MIN`` and
``INDEX`` from the AHB registers at the decoder's start, 3 to 48
``clk_core`` cycles after the ``CTRL`` write, with nothing to hold them. A
``CTRL`` write that sets ``ENABLE`` now loads ``hclk`` run copies (or a
staging copy while the decoder still answers the last run), which change
only while the enable request and its synchronized answer are both low.
The sign-off crossing entry names the run copies.

The specification changed with the repair: the minimum reset length is
110 ns, so that a ``clk_qtr`` synchronizer that resolves late still enters
reset before the ``hclk`` end leaves it, and the reset runs use it.

Tests
-----

``scripts/frame_check.sh`` (doc/verification.rst, Frame fault tests):

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - ``ca2f30b``, before the repair
     - ``FRAME FAIL: 6 of 6 runs``; ``ring_sof`` 6 of 6 scenarios wrong,
       ``stale_strips`` 14 of 14, ``settings_enable`` 17 of 20, the lane
       runs 4 of 4 each
   * - ``cc61a13`` and later
     - ``FRAME PASS: 7 runs`` (``enable_clear`` added at ``f617b64``)

::

   before: BENCH FAIL 366423.8 ns: frame 0 (tap 0, x 0) point 704 (point row 1, lane 0 column 48): expected 60ed427ec09c3ddc ..., got 60f5117ec09c3032 ...
   before: BENCH FAIL 412661.5 ns: frame B (d 40, BLOCKS 1) point 2 (point row 0, lane 2 column 0): expected 651b43add81a13ec ..., got 651b43ad9baa0d50 ...
   before: BENCH FAIL 342839.5 ns: frame settings round 0, enabled from stop first point 0 ...: expected e92939be06c5fc75 ... t 5fc75, got e92939be06c1e2b3 ... t 1e2b3
   after:  run top.ring_sof: PASS (1 s), SUMMARY ring_sof: 6 scenarios, 0 wrong, 28732 words compared, 12 frames whole, 0 errors

Mutants. The top's draw on the repaired RTL left two survivors before the
``enable_clear`` run. The decoder's answer taken from its running state
alone (``enable_ack``) is caught by ``enable_clear`` and kept as
``tests/faults/enable_answer_late.patch``. ``u_bridge.u_sync_core_enable.q``
without reset changes nothing at a port: the flop samples the reset first
stage at the next edge, and while it still holds its old value the
decoder's enable, its stopped count and the answer are all in reset, so
no start can follow. The lane's draw leaves five survivors, none of which
changes a port of ``hsd``. ``res_peak_valid[0]`` without its ``done`` term
differs only while ``res_valid`` is low, which the merge ignores.
``column_zero`` without reset, and inverted at a misplaced start of frame,
matters only while a strip runs, and every strip start sets it.
``stat_sof`` and ``res_valid`` without reset hold a stale value only while
the sequencer is in reset or the ``clk_qtr`` copy of the enable, which
gates every FIFO write, is low.

Layout
------

Lane run 16 went from synthesis to views in 42 minutes (8 threads) and
gave ``SIGNOFF PASS hsd_lane`` in a whole run with ``--record``
(``runs/reports/hsd_lane_signoff_run16.txt``). Its first two sign-off runs
failed on the project's own configuration, not on the lane: the frame
faults were first judged by ``signoff``'s bench group, which runs only the
locked bench, so they now run ``scripts/frame_check.sh`` as a command; and
the phase and four-state benches had been moved to 110 ns resets, but both
files are locked, so they went back to 80 ns.

Top run 16 needed three attempts.

Global route. The first stopped with ``GRT-0116`` and an overflow of 396,
all in one column of gcells over the bottom of calibration macro 1
(``capacity:2 usage:99``, no net's guide in that column). Moving the
``hclk`` buffer below the macro by 5 um or more east, or 124 um east, or
disconnecting its input net, cleared it; so did clearing the non-default
rules of the ``hclk`` tree. The new hold and stage registers of the bridge
had put a level-1 ``hclk`` buffer in the gap between the macros, and its
net to a buffer below them carried the tree's double-spacing rule over the
macro's edge, where only TopMetal1 is free. ``clock_match.tcl`` now takes
the rules off the ``hclk`` tree (31 of 107 nets, FLW-0994).

Lane views. The second attempt routed, but the own clock check failed:
``clk_half`` spread 0.769 ns against 0.7, with the top's ``clk_half``
registers at 2.51 ns and the lanes' at 2.84 to 3.28 ns. The top's local
roots are matched to the lanes' mean register latency from the lane's
views, which read 1.055 ns for ``clk_half`` at the slow corner, while flat
timing read 1.504 ns inside lane 0. ``report_parasitic_annotation`` in the
views session showed why::

   Found 24617 unannotated drivers.

The extraction in that session was not annotated on the corner that
``read_liberty -corner`` defines, so the lane's latency views and Liberty
models had no wire delay inside the lane. The session now extracts, scales
for its corner, writes and reads back the SPEF (``eco_parasitics``, as the
ECO stage does) and stops with FLW-0995 when more than 2,000 drivers are
left bare; with the old extraction put back it stops at once
(``[ERROR FLW-0995] views of 6_final: parasitics missing on the drivers:
Found 24617 unannotated drivers.``). The slow view's latencies became
1.530 ns (``clk_half``) and 1.594 ns (``clk_core``), and ``res_valid``'s
clock-to-output rose by 0.60 ns. Whether the views of earlier builds had
the same gap was not checked, since their logs are gone; top run 15's clock
check, with the top's ``clk_half`` registers among the lanes', suggests
they did not.

Fill. The third attempt, on the new views, passed the clock check but its
whole sign-off failed ``drc`` on 4 ``NW.b`` and 14 ``pSD.b`` markers, each
at a gap of one or two sites beside a buffer of the ECO's electrical
repair in a channel or band row (for example 12.00 to 12.96 um in
``ROW_12_1``). The gap fill of ``flow/common/spacers.tcl`` kept one row per
height, and the top's channels and bands have several row segments at one
height, so the other segments' gaps stayed empty. It now fills every
segment, and on that final database it placed 48 more cells with
``check_placement`` clean. The top's ``drc`` had last run in release 1.1's
build; the ``--only`` runs of release 1.2 left it out. The lane's rows are
whole, but its route stamps read the file, so the lane was routed again from
global route with the same flow; its final GDS is compared below.

The fourth attempt, with the fill of every segment, is top run 16. Both
levels were routed again from global route for it (the lane's route stamp
reads the fill), and the lane's second route is the lane run 16 that was
signed off. Its ECO took 186 delay cells at 183 register inputs and 11 at
macro inputs.

Sign-off (``runs/reports/hsd_lane_signoff_run16.txt``,
``runs/reports/hsd_signoff_run16.txt``)::

   SIGNOFF PASS hsd_lane: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS hsd: 31 passed; not applicable: frozen, rebuilt, record

Own checks on the same databases (``runs/reports/own_checks_run16.txt``):
flat timing, the clock check, scan shift at both levels, the phase and
register benches on the final netlists, the four-state check and the
deliberate faults of the final-layout checks pass. Utilization fails as
before (lane 49.9% in the frozen outline, listed in ``signoff/pending``).
Two margins are thin: flat setup is +0.015 ns at the slow corner, on a tap
input into lane 1 behind a 2 ns hold delay cell that the tree stage's
hold repair put there with both corners loaded (its fast hold slack is
about 1.3 ns), and the worst crossing skew is -0.674 ns against 0.7, from
``u_bridge.core_enable`` (``clk_core``) to the clock pin of the
``clk_qtr`` gate of ``qtr_index``.

.. list-table::
   :header-rows: 1

   * - figure
     - lane run 15 / top run 15 (``ca2f30b``)
     - lane run 16 / top run 16
   * - lane synthesis cells
     - 18,310
     - 18,283
   * - lane setup, hold (sign-off)
     - +0.541 ns, +0.054 ns
     - +0.716 ns, +0.059 ns
   * - lane power
     - 14.22 mW
     - 14.11 mW
   * - top setup, hold (sign-off)
     - +0.235 ns, +0.027 ns (``--only`` run)
     - +0.106 ns, +0.054 ns (whole run)
   * - block power
     - 63.82 mW (``--only`` run)
     - 63.66 mW (whole run)
   * - placed standard cells
     - 24,774 a lane, 10,295 top, 109,391 block
     - 24,145 a lane, 10,519 top, 107,099 block
   * - flat timing, slow setup / fast hold
     - +0.055 / +0.018 ns
     - +0.015 / +0.033 ns
   * - clock check, worst spread / crossing skew (slow)
     - 0.579 / +0.666 ns
     - 0.469 / -0.674 ns

Second pass: lane run 17 and top run 17
=======================================

Two cases of the frame handling still failed at the ports of ``hsd`` on
the RTL of ``cc61a13``, and the locked benches moved to 110 ns resets.
The RTL changed at ``6c71780``, and both levels were built again on it
from synthesis (lane run 17, top run 17).

Causes and mends
----------------

Strip 0 start at a misplaced start of frame. ``hsd_sequencer`` blocks a
strip start with its registered copy of the lanes' ``stat_sof_err``, one
cycle behind the lane. A start of strip 0 decided at ``p = 14`` while a
lane's error pulse was high therefore reached the lanes at ``p = 15`` with
``seq_first``, and ``hsd_lane_arbiter`` took every start with
``seq_first``. The lane then read strip 0 of the dropped frame from ring
slot 0 while the new frame wrote its rows there, and every round was
complete, so the points were sent. The arbiter now keeps a flag
(``err_period``) from its own misplaced start of frame to the end of that
period, and takes no start while it is set, with or without
``seq_first``. The strip's points are then dropped with the incomplete
rounds.

Late stop after a quick clear. The first pass made ``run_enable`` both the
decoder's enable and the request of the run copies' handshake, and held it
high after a clear until the answer to the last set was back. A clear that
came before that answer stopped the decoder up to about ten cycles late,
and the drain before the next start counted from that stop, so a start of
frame 53 cycles after the clear could be lost. ``ENABLE`` now crosses as
``run_go``, which falls at the write that clears it and rises only with a
load of the run copies; ``run_enable`` is the request of the run copies
alone, and a start needs both. The sign-off crossing entry adds
``run_go``.

Locked benches. ``tb/hsd_tb.sv``, ``tb/hsd_phase_tb.sv`` and
``tb/hsd_xprop_tb.sv`` were taken over from the lock with 110 ns resets,
and the generated bench ``tb/hsd_reset_tb.sv``, its generator and its CI
check were removed. The five extra reset runs run on ``tb/hsd_tb.sv``
again.

Tests
-----

``scripts/frame_check.sh`` with the new runs ``strip_zero_sof`` and
``enable_quick``:

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - ``cc61a13``
     - ``strip_zero_sof`` 1 of 48 scenarios wrong, ``enable_quick`` 19 of
       48; the other seven runs pass
   * - ``6c71780``
     - ``FRAME PASS: 9 runs``

::

   before: BENCH FAIL 5229172.7 ns: frame F (tap 3, row 4, column 14) point 7 (point row 0, lane 3 column 1): expected 67b8049bb3f385a7 ..., got 60fa207b804bcc4f ...
   before: BENCH FAIL 549305.7 ns: frame enable quick round 2, set, clear, set, frame 53.0 cycles after the clear: 0 of 2048 words arrived
   before: BENCH FAIL 422003.3 ns: enable quick round 1, set and clear, tap 0: STATUS reads 002, expected 000
   after:  run top.strip_zero_sof: PASS (7 s), SUMMARY strip_zero_sof: 48 scenarios, 0 wrong, 98332 words compared, 48 frames whole, 0 errors
   after:  run top.enable_quick: PASS (2 s), SUMMARY enable_quick: 48 scenarios, 0 wrong, 49152 words compared, 24 frames whole, 0 errors

The first version of ``strip_zero_sof`` read ``dut.p`` to place its
frames; ``signoff``'s mutant harness could not build it (``Can't find
definition of 'p'``), so the run now counts ``p`` from the release of
``rst_n`` as the specification gives it, and fails at the same pixel on
``cc61a13``. Two deliberate faults, ``strip_start_after_error.patch`` and
``enable_stop_held.patch``, put each cause back; each fails its run as
``cc61a13`` does (doc/verification.rst, Frame fault tests). The three
older patches of the arbiter and the bridge were written again on the new
RTL, and all seven print ``FRAME FAIL``.

Layout
------

Lane run 17 went from synthesis to GDS on the flow of ``1292db2`` at 8
threads (about an hour). Its first whole sign-off failed ``slack`` alone:
hold -0.006 ns at the fast corner on ``u_capture.stack[226]`` to
``u_window.upper_right[226]``, a ``clk_core``-to-``clk_half`` input that
the ECO round's reroute had moved (the stage's own extraction read -0.018
ns after the round, -0.041 ns before it). The lane's ECO stage now has a
second round on the first round's database and extraction (``6bf4045``).
It put 18 delay cells in front of 16 register inputs and one macro input
and routed 208 nets again, and its extraction read setup +0.746 ns and
hold +0.046 ns. Its first try stopped in the gap fill, whose names
clashed with the first round's (``invalid command name "NULL"``); the
fill now takes free names and stops on a name it cannot create
(FLW-0979).

The stamp of the lane's route stage reads ``flow/common/spacers.tcl``, so
a stamp refresh made without ``NUM_CORES`` ran the route stage again at 4
threads. That database was not used: the second round ran on the first
round's database from the 8-thread route, which is what ``make`` gives on
the committed flow at 8 threads, since the changed gap fill names its
cells as before in a database without gap fill.

The second whole sign-off gave ``SIGNOFF PASS hsd_lane``, 30 checks,
setup +0.747 ns, hold +0.059 ns, 14.19 mW
(``runs/reports/hsd_lane_signoff_run17.txt``).

A top built on the lane views of the first lane database (top run 17a)
passed ``slack`` in an ``--only`` run (setup +0.102 ns, hold +0.039 ns)
and was not used further. Top run 17 was built from synthesis on the
views of the final lane (flow of ``6bf4045``).

Top run 17 went from synthesis to GDS in about 55 minutes (8 threads).
Its whole sign-off, ``signoff run signoff/hsd.toml -j 6 --record``, gave
``SIGNOFF PASS hsd``, 31 checks, setup +0.099 ns, hold +0.039 ns,
64.42 mW, with ``levels`` reading lane run 17's report
(``runs/reports/hsd_signoff_run17.txt``). The own checks of
``scripts/signoff.sh`` ran beside it with the same commands
(``runs/reports/own_checks_run17.txt``): the clock check, scan on both
final netlists, phase and registers on the final netlists and the
four-state check pass; utilization fails as before (49.9%), and flat
timing fails setup by 0.062 ns at the slow corner from ``tap3_data[5]``
into lane 3, through a 2.01 ns delay cell (``hold6489``) that the top's
tree stage put behind the port and a 0.99 ns port buffer. In run 16 the
same kind of path, ``tap1_data[0]`` into lane 1, had passed by 0.015 ns.
Both are in ``signoff/pending``. Top run 18 mends the flat timing failure
(:doc:`tap_hold`).

.. list-table::
   :header-rows: 1

   * - figure
     - lane run 16 / top run 16 (``cc61a13``)
     - lane run 17 / top run 17 (``6c71780``)
   * - lane synthesis cells
     - 18,283
     - 18,128
   * - lane setup, hold (sign-off)
     - +0.716 ns, +0.059 ns
     - +0.747 ns, +0.059 ns
   * - lane power
     - 14.11 mW
     - 14.19 mW
   * - top setup, hold (sign-off)
     - +0.106 ns, +0.054 ns
     - +0.099 ns, +0.039 ns
   * - block power
     - 63.66 mW
     - 64.42 mW
   * - placed standard cells
     - 24,145 a lane, 10,519 top, 107,099 block
     - 24,126 a lane, 10,861 top, 107,365 block
   * - flat timing, slow setup / fast hold
     - +0.015 / +0.033 ns
     - -0.062 / +0.014 ns
   * - clock check, worst spread / crossing skew (slow)
     - 0.469 / -0.674 ns
     - 0.496 / +0.614 ns
