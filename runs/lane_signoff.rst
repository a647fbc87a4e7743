Lane to GDS and whole sign-off runs
===================================

The lane went through the whole flow to GDS twice, and ``signoff run
signoff/hsd_lane.toml`` ran on each result in full.

Run 1: first GDS
----------------

Flow of commit ``00d1f8a``, RTL of ``2ddf07a``: clock tree, global route
with edge diodes, detailed route (0 violations, 16 minutes at 8 threads),
filler cells, GDS and views, at a hold margin of 0.05 ns. The sign-off run
took 45 minutes, most of it in DRC (2,679 s). These checks passed outright:
size, structure, placement, antenna, grid, equivalence, bench, coverage,
parasitics, corners, macros, exceptions, clocks, constrained, SDC, power,
RTL against netlist, routing, IR drop (0.083%, limit 2.0%), gate-level
simulation, mutants, LVS and DRC. What failed:

.. code-block:: text

   FAIL  crossings    fail unlisted/func: 5346 crossings with no [[crossing]] entry: edge_west (asynchronous) ...
           note: if clk_core and clk_half keep a fixed phase, say so: related_clocks = [["clk_core", "clk_half"]]
   FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_bank[1].u_bank.u_macro/A_DOUT[56] 66.73 fF (at most 64)
                      fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[2], scan_in[3], scan_out[0], ...
   OPEN  slack        fail hold/func/slow_1p08V_125C: -0.14546 ns, u_pack.word[25]$_DFFE_PP_/Q to g_bank[1].u_bank.u_macro/A_DIN[25]; 11 of 7582 endpoints miss
   ERROR record       error run: runs/signoff.csv has no row for hsd_lane

Setup was +0.712 ns at the slow corner in the functional mode, and the
lane's mean clock arrival 1.89 ns. The causes and fixes:

- Crossings. The configuration did not state that ``clk_half`` is
  ``clk_core`` passed by the top's divider in a fixed phase, nor that
  ``edge_west`` and ``test_mode`` are static. Both are now in
  ``signoff/hsd_lane.toml``, and the functional mode holds ``test_mode``
  and ``scan_enable`` low (``constraints/hsd_func_mode.sdc``).
- Capacitance. A bank output's routed wire to its capture flop came to
  66.7 fF against the macro pin's 64 fF. Repair now works 15% inside the
  Liberty capacitance and slew limits.
- Port buffers. The scan chains reach their ports after the flow's port
  buffering, so six scan ports met a flop directly. The stitch script now
  gives each such port a buffer.
- Hold. Eleven bank data pins missed hold by up to 0.145 ns, which the
  placement and global-route estimates had shown as met. Raising the hold
  margin of the flow to 0.2 ns filled the lane's pin gap with hold buffers
  (2,556 of them) and global route overflowed there (26 overflows), so the
  margin went back to 0.05 ns and an ECO stage on the routed database
  mends what the extracted parasitics still show (``flow/common/eco.tcl``).

Run 2: ECO stage
----------------

The first ECO rounds repaired on the routed lane and routed incrementally.
Detailed routing could not read back its own off-grid access to the macro
pins and the ports (``DRT-1010 Unsupported non-orthogonal wire``), and
with the other wires kept it ended with 181,252 violations. The stage now
strips every wire after the repair and routes the lane again from its
global routes, which took 13 minutes and ended with no violation:

.. code-block:: text

   [INFO FLW-0930] before ECO: setup 0.993 ns, hold -0.781 ns, 0 slew or capacitance misses
   [INFO RSZ-0032] Inserted 44 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0931] after ECO: setup 0.488 ns, hold 0.101 ns, 0 slew or capacitance misses

These figures rest on the nominal extraction. The sign-off run on this
database was stopped after its timing checks, which showed four faults:

.. code-block:: text

   OPEN  structure    fail undriven: 4 undriven nets and pins ...: hold13772.A, hold13872.A, hold13914.A, scan_in2_buffer.A
                      fail drivers: 4 nets with drivers that can fight ...: scan_in[0], scan_in[1], scan_in[2], scan_in[3]
   OPEN  antenna      fail nets: 5 nets break an antenna rule: _13367_ on Metal3 at place11519/A (ratio 204.11, at most 200.00), ...
   FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst g_bank[1].u_bank.u_macro/A_DOUT[61] 73.1 fF (at most 64)
   OPEN  slack        fail hold/func/slow_1p08V_125C: -0.13175 ns, u_pack.word[63]$_DFFE_PP_/Q to g_bank[1].u_bank.u_macro/A_DIN[63]; 1 of 7582 endpoints miss

Crossings now passed, and setup stayed met in both modes at all three
corners.

- The scan port buffers had moved each input port to a new net, while the
  old net, which still carried the port's name, went to the buffer's
  output. The netlist writer names a port's net after the port, so the
  netlist showed the port driven twice and the buffer's input open. The
  port now keeps its net, and the logic moves behind the buffer.
- The ECO stage's detailed route ran without antenna repair. It now
  repairs after its global route and once more after detailed routing.
- The ECO's repair had judged hold and capacitance on global-route
  estimates, which put the bank data pins 0.23 ns better than sign-off
  and the bank output wire 15% lighter. A repair on the extracted nets
  alone was tried: the resizer, which has no estimate for them, fell back
  to wire-load models (EST-0027) and asked for 4,132 hold buffers, so that
  round was stopped. The stage stays on global-route estimates, with the
  lane's hold margin at 0.25 ns and capacitance kept 30% inside the
  limits.

Run 3
-----

Flow of commit ``8420296``: the scan port fix, a new placement and route,
and the ECO stage with its repair off, since a repair on placement
estimates with a 0.25 ns hold margin added 4,324 hold buffers and the
whole-lane global route then overflowed (GRT-0116). The run's printed results are in
``runs/reports/hsd_lane_signoff_run3.txt``, and its figures in
``runs/signoff.csv`` (written with ``--record``). Structure, placement,
antenna, equivalence, crossings, grid, coverage, parasitics, corners,
macros, constrained, exceptions, clocks, SDC, bench, RTL against netlist,
LVS and power passed. Open:

.. code-block:: text

   FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst g_bank[1].u_bank.u_macro/A_DOUT[61] 73.11 fF (at most 64)
   OPEN  slack        fail hold/func/slow_1p08V_125C: -0.11822 ns, u_pack.word[63]$_DFFE_PP_/Q to g_bank[1].u_bank.u_macro/A_DIN[63]; 3 of 7582 endpoints miss
                      fail hold/func/fast_1p32V_m40C: -0.087751 ns, ...; 10 of 7582 endpoints miss
   OPEN  routing      fail rules/Min_Area/Metal2: 8521 ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   OPEN  drc          fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (55.78, 374.83), (338.51, 425.26)
                      fail rule/M2.d: 22028 of 'Min. Metal2 area (um2) = 0.144' ...

Setup is +1.066 ns at the slow corner and +2.728 ns at the fast one in the
functional mode. The minimum-area markers are the ECO stage's own fault:
it wrote the routed database after extracting parasitics, which drops
the router's patches. The stage now copies the routed file when it does
not repair, and writes its database before the last extraction when it
does. A later make target rebuilt the lane's final database, GDS and views
with that fix (a copy of the routed file, no new route) after run 3 had
read its inputs, so the files now in ``build/`` are not the ones that
run 3 judged, and no sign-off run has read them yet.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 3
   * - setup, functional, slow (ns)
     - +0.712
     - +1.066
   * - hold, functional, slow (ns)
     - -0.145
     - -0.118
   * - hold misses, slow / fast
     - 11 / 17
     - 3 / 10
   * - worst bank output capacitance (fF, limit 64)
     - 66.7
     - 73.1
   * - crossings
     - 5,346 unlisted
     - pass
   * - port buffers
     - 6 scan ports bare
     - pass
   * - final utilization
     - 55.2%
     - 55.2%

