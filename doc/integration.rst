Integration notes
=================

Nisava-HSD is delivered to the chip as one hardened block, ``hsd``, in IHP
SG13G2. It is a strip of about 7.6 x 1.4 mm that sits between the sensor
receiver (south) and the frame-store controller (north). Inside it are four
hardened copies of the lane partition ``hsd_lane``, the top's own logic and
the two calibration macros. The chip supplies ``clk_core`` with the four
taps at the south edge and ``hclk`` with the AHB-Lite port at the north
edge, and receives the result stream with its own clock, ``out_clk``, at the
north edge. The function, the ports and the registers are specified in
:doc:`plan` and :doc:`interface`. This page gives what the chip needs to
place, power, clock, reset and test the block.

Unless a row says otherwise, the figures come from the final databases of
release 1.1, which are lane run 9 and top run 10, both from the RTL of
``7597bde``. Lane run 9 is the lane of release 1.0, unchanged. Top run 10
keeps every stage of top run 9 up to placement (floorplan, macro
placement, power grid and scan stitching) and was built again from the
clock tree stage with the flow of ``636286d``. It routes both clock trunks
under a spacing rule of their own and trims them after detailed routing,
because top run 9 missed the lane clock window (see Sign-off status). The
figures will change with the next build, which is why each table names its
run.

Outline
-------

Both levels are rectangles with their origin at the lower left (south west)
corner.

.. list-table:: Outline (final DEF of top run 10 and lane run 9)
   :header-rows: 1

   * - block
     - die (um)
     - core (um)
     - area
   * - ``hsd``
     - 7,637.76 x 1,357.02
     - 7,628.16 x 1,349.46 from (4.80, 3.78)
     - 10.36 mm\ :sup:`2`, 5.6:1
   * - ``hsd_lane``
     - 1,638.72 x 1,228.50
     - 1,629.12 x 1,220.94 from (4.80, 3.78)
     - 2.01 mm\ :sup:`2`, 52.8% utilization as placed

The lanes stand in a row with a 30 um channel between lanes 0 and 1 and
between lanes 2 and 3, and a 30 um channel at each end of the core. The
centre between lanes 1 and 2 holds the calibration macros, 40 um from
either lane. A band of 40 um under the lanes and one of about 80 um above
them carry the top's wiring from west to east.

.. list-table:: Placement inside ``hsd`` (final DEF of top run 10)
   :header-rows: 1

   * - instance
     - origin (um)
     - orientation
     - x span (um)
   * - ``u_lane0``
     - 34.80, 43.78
     - N
     - 34.80 to 1,673.52
   * - ``u_lane1``
     - 1,703.52, 43.78
     - N
     - 1,703.52 to 3,342.24
   * - ``u_calib.u_cal0.u_macro``
     - 3,382.24, 489.60
     - FS
     - 3,382.24 to 3,798.88
   * - ``u_calib.u_cal1.u_macro``
     - 3,838.88, 489.60
     - FS
     - 3,838.88 to 4,255.52
   * - ``u_lane2``
     - 4,295.52, 43.78
     - N
     - 4,295.52 to 5,934.24
   * - ``u_lane3``
     - 5,964.24, 43.78
     - N
     - 5,964.24 to 7,602.96

The block routes signals on Metal2 to TopMetal1. Its abstract keeps
TopMetal2 free between the supply straps (see Power), so the chip may
cross the block on TopMetal2 there and nowhere on a lower layer.

Pins
----

All 240 signal pins sit on the south and north edges, 0.20 x 0.80 um each,
on Metal2 and Metal4 in turn. Neighbouring pins are 0.48 um apart, so pins
on one layer are 0.96 um apart. Buses run in index order from west to east
(``tap0_data[0]`` is west of ``tap0_data[1]``). The x positions below are pin centres in die
coordinates, read from the final DEF of top run 10.

.. list-table:: Pin map of ``hsd``
   :header-rows: 1
   :widths: 10 44 22 24

   * - edge
     - ports, west to east
     - x (um)
     - in front of
   * - south
     - ``tap0_valid``, ``tap0_sof``, ``tap0_data[11:0]``
     - 821.28 to 827.52
     - ``u_lane0``
   * - south
     - ``tap1_valid``, ``tap1_sof``, ``tap1_data[11:0]``
     - 2,489.76 to 2,496.00
     - ``u_lane1``
   * - south
     - ``scan_in[7:0]``, ``test_mode``, ``rst_n``, ``clk_core`` (3,819.36),
       ``scan_enable``, ``scan_out[7:0]``
     - 3,814.56 to 3,823.68
     - centre, beside the divider
   * - south
     - ``tap2_valid``, ``tap2_sof``, ``tap2_data[11:0]``
     - 5,141.76 to 5,148.00
     - ``u_lane2``
   * - south
     - ``tap3_valid``, ``tap3_sof``, ``tap3_data[11:0]``
     - 6,810.72 to 6,816.96
     - ``u_lane3``
   * - north
     - ``out_data[63:0]``, ``out_valid``, ``out_ready``, ``out_clk``
       (3,811.68)
     - 3,780.00 to 3,811.68
     - centre, beside the output FIFO
   * - north
     - ``hclk`` (3,812.16), ``hresetn``, ``hsel``, ``hready``,
       ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``,
       ``hprot[3:0]``, ``haddr[12:0]``, ``hwdata[31:0]``, ``hrdata[31:0]``,
       ``hreadyout``, ``hresp``, ``irq``
     - 3,812.16 to 3,858.24
     - centre, beside the AHB slave

The lane pins matter only to a tool that reads the lane views. In lane
coordinates, the tap, clock, reset, configuration, sequencing and scan pins
lie on the south edge from 801.12 to 837.60 um and the result and status
pins on the north edge from 812.64 to 826.08 um, both on Metal2 and Metal4.
The edge link leaves the east edge and enters the west edge between 585.48
and 642.60 um, on Metal3 and Metal5. The pins are those of lane run 9, in
the same places as in the lane's earlier runs.

Behind its two clock pins the lane's registers see the clocks later by the
mean latencies below. They come from the lane views of lane run 9
(``build/hsd_lane/views/hsd_lane_latency_*.tcl``, nominal extraction, no
input driver), and the top's clock stage matches each lane's two trunks to
them.

.. list-table:: Mean register clock latency behind the lane pins, in ns (lane run 9)
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk_core``
     - 1.290
     - 0.820
     - 0.571
   * - ``clk_half``
     - 1.329
     - 0.843
     - 0.583

Power
-----

The block has one supply, VDD, and its ground, VSS. The macros'
``VDDARRAY`` is joined to VDD inside. The block's supply pins are its
TopMetal2 straps, which run east to west across the whole core
(x = 4.80 to 7,632.96 um), and the TopMetal1 straps below them. The chip's
TopMetal2 grid connects to either. Each TopMetal2 strap lands on every
TopMetal1 strap of its net that it crosses, both the top's own and the
lanes' supply pins. The abstract of top run 10 carries 24 VDD and 23 VSS
shapes on TopMetal2, and 376 VDD and 375 VSS shapes on TopMetal1.

.. list-table:: Supply straps (final DEF of top run 10 and lane run 9)
   :header-rows: 1
   :widths: 16 14 12 58

   * - layer
     - direction
     - width
     - position
   * - TopMetal2, ``hsd`` pins
     - east to west
     - 4.0 um
     - VSS centred at y = 23.78 + 60 k um (k = 0 to 22) and VDD at
       y = 53.78 + 60 k um (k = 0 to 21). Two more VDD pieces, 129 um long,
       lie at y = 14.00 um in front of lanes 1 and 3.
   * - TopMetal1, ``hsd`` centre, bands and channels
     - south to north
     - 2.2 um
     - Pairs at a pitch of 25.36 um and an offset of 6.98 um from the core
       edge, with VSS centred at x = 11.78 + 25.36 k um and VDD 4.0 um east
       of it.
   * - TopMetal1, ``hsd_lane`` pins
     - south to north
     - 2.2 um
     - In lane coordinates, VSS centred at x = 18.40 + 75.6 k um and VDD at
       x = 56.20 + 75.6 k um over the full height, and one more VSS strap at
       x = 819.98 um in the gaps between the banks.

The TopMetal1 pair pitch and offset are chosen by ``flow/hsd/pdn.tcl`` so
that every short row segment between macro halos holds a whole pair. We
report them here from the database, since a new floorplan can move them.

The static IR drop limit of the specification is 3% per rail, shared
between the levels because their drops add. Each level is analysed with
ideal supplies on its own pins, so the drop in the chip's grid up to the
block's TopMetal2 straps is not part of these figures.

.. list-table:: Static IR drop (typical corner, 1.20 V, sustained workload)
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
     - run
   * - ``hsd`` (TopMetal2 to the lane pins and the top's cells)
     - 1.0%
     - 0.047% (0.57 mV), estimate
     - 0.047% (0.56 mV), estimate
     - top run 10
   * - ``hsd_lane`` (TopMetal1 to its cells)
     - 2.0%
     - 0.070% (0.84 mV)
     - 0.090% (1.08 mV)
     - lane run 9

The block draws 162.5 mW at the typical corner on the testbench's
sustained workload (top run 10). This and the top's IR figures are
estimates, since each lane enters with the 38.07 mW of its own run (lane
run 9) and the activity comes from a simulation without cell delays, which
leaves out glitch power.

Clocks
------

.. list-table:: Clocks at the ports
   :header-rows: 1
   :widths: 12 8 30 50

   * - port
     - dir
     - frequency
     - notes
   * - ``clk_core``
     - in
     - 116 MHz (8.62 ns), high for 4.31 ns
     - Master clock and tap rate. One buffer beside the pin drives the
       divider's three clock gates, and ``clk_half`` and ``clk_qtr`` are
       pulses of its high phase.
   * - ``hclk``
     - in
     - 50 MHz (20.0 ns)
     - AHB-Lite clock, asynchronous to ``clk_core``, any phase.
   * - ``out_clk``
     - out
     - 58 MHz (17.24 ns), high for 4.31 ns
     - ``clk_half`` forwarded through a buffer, the clock of the result
       stream. It stops low while ``rst_n`` is low.

The block is signed off with a setup uncertainty of 3% of each period
(0.259 ns on ``clk_core``, 0.600 ns on ``hclk``) and 50 ps for hold, which
must cover the jitter of the chip's clocks. The constraints assume a 50%
duty cycle on ``clk_core``. The narrowest pulse check, at a calibration
macro's clock pin (``u_calib.u_cal0.u_macro/A_CLK``), has 3.98 ns of slack
at the slow corner (top run 10). Both clocks must run during every reset.

Inside the block both input clocks are distributed by the block's own
trees. The port budgets of the next section count from the mean clock
arrival at the registers on the port paths, which the release sign-off of
top run 10 measured as follows in the functional mode.

.. list-table:: Mean register clock arrival after the pin, in ns (top run 10)
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk_core``
     - 3.076
     - 1.929
     - 1.309
   * - ``clk_half``
     - 3.410
     - 2.160
     - 1.479
   * - ``clk_qtr``
     - 3.341
     - 2.121
     - 1.456
   * - ``hclk``
     - 1.092
     - 0.683
     - 0.455

In the shift mode the divider is bypassed, so ``clk_core`` clocks every
port register that ``hclk`` does not, and its mean arrival is 3.322 ns
slow, 2.107 ns typical and 1.444 ns fast.

For example, a tap input meets its budget when its data reaches the pin no
later than 3.5 ns after ``clk_core`` reaches the block's registers, which is
6.6 ns after the ``clk_core`` pin at the slow corner. If the chip clocks the
registers that drive the taps earlier or later than that, the window moves
by the same amount.

The result stream is timed against ``out_clk`` at its pin, so the
frame-store controller can sample with the clock as it receives it. A word
that the block launches at one rising edge of ``out_clk`` is sampled by the
controller at the next. The budget leaves the controller 7.8 ns of that
period for its setup, and the block changes its outputs no earlier than
the ``out_clk`` edge at its pins (a hold of 0 ns, checked with 50 ps of
margin). In top run 10 the worst result pin (``out_data[42]``) had
2.287 ns of setup slack at the slow corner, so its data settled about
6.6 ns after the ``out_clk`` edge at the pin. ``out_ready`` must arrive
within 7.8 ns after a rising edge of ``out_clk`` at the pin and must not
change before it.

The own clock check (``scripts/clock_check.tcl``) times the trees flat
across both levels, lane registers included. On the final databases of top
run 10 and lane run 9 it found the insertion delays and spreads below.
Every insertion delay is within the specification's 5.1 ns (3.0 ns for
``hclk``) and every spread within its 0.7 ns. The worst skew at a
ratio-clock crossing, also held to 0.7 ns, was +0.377 ns at the slow corner
and +0.260 ns at the fast corner, both from ``clk_core`` at
``u_clocks.qtr_released`` to ``clk_qtr`` at ``u_bridge.qtr_alive``.

.. list-table:: Clock insertion delay and spread over every sink, in ns (top run 10 with lane run 9)
   :header-rows: 1

   * - clock
     - sinks
     - slow
     - fast
   * - ``clk_core``
     - 8,854
     - 3.268, spread 0.328
     - 1.529, spread 0.221
   * - ``clk_half``
     - 5,914
     - 3.373, spread 0.360
     - 1.506, spread 0.126
   * - ``clk_qtr``
     - 1,275
     - 3.422, spread 0.259
     - 1.574, spread 0.161
   * - ``hclk``
     - 165
     - 1.125, spread 0.099
     - 0.525, spread 0.073

Port budgets
------------

The functional budgets are those of the specification, in
``constraints/hsd_func.sdc`` and the ``[[timing.port]]`` tables of
``signoff/hsd.limits.toml``. Inputs are driven by a ``sg13g2_buf_2`` and
outputs carry 20 fF in sign-off.

.. list-table:: Functional port budgets
   :header-rows: 1
   :widths: 36 22 14 14 14

   * - ports
     - counted from
     - input max
     - output max
     - min
   * - ``tapK_data``, ``tapK_valid``, ``tapK_sof``
     - ``clk_core``, mean register arrival
     - 3.5 ns
     -
     - 0 ns
   * - ``out_data``, ``out_valid``, ``out_ready``
     - ``out_clk`` at its pin
     - 7.8 ns
     - 7.8 ns
     - 0 ns
   * - AHB-Lite inputs and outputs, ``irq``
     - ``hclk``, mean register arrival
     - 10 ns
     - 10 ns
     - 0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:4]``
     - ``clk_core``, mean register arrival
     - 3.448 ns
     - 3.448 ns
     - 0 ns
   * - ``scan_out[3:0]``
     - ``clk_half``, mean register arrival
     -
     - 6.896 ns
     - 0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``, mean register arrival
     - 8.0 ns
     - 8.0 ns
     - 0 ns

``rst_n``, ``hresetn``, ``test_mode`` and ``scan_enable`` have no budget.
Each enters through a synchronizer or is static, so its path is bounded by
``set_max_delay`` of one ``clk_core`` period (8.62 ns) with no hold check.
In top run 10 every port path met its budget. The worst input path
(``scan_in[6]``, into ``u_clocks.u_sync_bus_qtr``) had 1.522 ns of setup
slack and the worst output (``out_data[42]``) 2.287 ns, both at the slow
corner. The worst output hold slack was at the fast corner, 0.176 ns at
``scan_out[1]`` in the functional mode and 0.101 ns at ``scan_out[4]`` in
the shift mode.

Resets
------

``rst_n`` resets the decoder and ``hresetn`` the AHB side. Both are active
low and may be asserted at any time. ``rst_n`` may also be released at any
time, since every domain takes both of its edges through a synchronizer.
``hresetn`` is released just after an ``hclk`` edge by the system's reset
controller, as AMBA has it. Each reset must be held low for at least 110 ns,
with ``clk_core`` and ``hclk`` running. The two resets may come in either
order, alone or together. The full rules are in :doc:`interface`, section
Resets.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 14 86

   * - reset
     - effect
   * - ``rst_n``
     - Resets the divider, the sequencer, the four lanes (coefficients to dark
       0 and gain 1.0), the merge, the calibration pipeline, the FIFO and the
       result port. ``out_clk`` stops and ``out_valid`` is low from the
       fourth ``clk_core`` edge after ``rst_n`` falls. In the AHB registers it clears ``CTRL.ENABLE`` and
       sets ``STATUS.DECODER_RESET``, and the other registers keep their
       values.
   * - ``hresetn``
     - Resets the AHB slave, every register (so ``CTRL.ENABLE`` is cleared
       and the decoder stops) and both ends of every bridge handshake. The
       lane coefficients and the calibration table keep their values, and
       the divider and ``out_clk`` keep running.

After ``rst_n`` rises, ``out_clk`` rises first at the fourth ``clk_core``
edge and then at every second edge. Software then waits until
``STATUS.DECODER_RESET`` reads 0, writes ``DARK`` and ``GAIN`` again and
sets ``CTRL.ENABLE``. The calibration table survives every reset.

Scan test
---------

Every flop is a mux-D scan flop. The block has eight chains, which the
flow stitches by location after placement. Chains 0 to 3 each pass through
one lane, through its two ``clk_core`` chains, a lockup latch and its two
``clk_half`` chains. Chains 4 to 7 hold the top's own flops, one clock
domain each.

.. list-table:: Scan chains (``scan_chains.txt`` of top run 10 and lane run 9)
   :header-rows: 1

   * - chain
     - flops
     - functional clock of the flops
   * - 0 to 3
     - 3,639 each (lane k: 1,089, 1,089, 731 and 730) and one lockup latch
     - ``clk_core``, then ``clk_half``, in ``u_lane0`` to ``u_lane3``
   * - 4
     - 126
     - ``clk_core``
   * - 5
     - 70
     - ``clk_half``
   * - 6
     - 1,273
     - ``clk_qtr``
   * - 7
     - 165
     - ``hclk``

To shift, ``test_mode`` and ``scan_enable`` are held high and both clocks
run at 25 MHz (40 ns), as in ``constraints/hsd_shift.sdc``. ``test_mode``
holds the divider's gates open, so chains 0 to 6 shift on ``clk_core``,
and chain 7 shifts on ``hclk``. It also takes every generated reset from
the ``rst_n`` or ``hresetn`` pin directly and keeps the lane banks
disabled. The shift budgets are
16 ns (40%) on every input and output against the mean register arrival of
its clock. ``scripts/scan_check.sh`` shifted all eight chains through the
final netlists of top run 10 and lane run 9 with ``rst_n`` and ``hresetn``
high and passed (``SCAN PASS: 8 chains, 3767 shifts at 40 ns``), and the
lane's four chains alone passed as well
(``SCAN PASS: 4 chains, 1217 shifts at 40 ns``). In
functional operation ``test_mode`` and ``scan_enable`` must be low.

Hand-off views
--------------

``make handoff`` writes the views from the final databases into
``build/handoff``, with a README that repeats the rules below. The set of
release 1.1 was written from lane run 9 and top run 10 at commit
``636286d`` (``runs/handoff.rst``, section Top run 10).

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 40 60

   * - file
     - contents
   * - ``hsd.gds``
     - the block, with the four lanes and the SRAM macros merged
   * - ``hsd.lef``
     - abstract with the signal pins, obstructions from Metal1 to
       TopMetal1, and VDD and VSS pins on the TopMetal2 straps and on the
       TopMetal1 straps below them
   * - ``hsd_slow.lib``, ``hsd_typ.lib``, ``hsd_fast.lib``
     - timing views of the functional mode at 1.08 V and 125 C, 1.20 V and
       25 C, and 1.32 V and -40 C (the SRAM views of the fast corner are at
       -55 C), with the latest clock-to-output
   * - ``hsd_slow_early.lib``, ``hsd_typ_early.lib``, ``hsd_fast_early.lib``
     - the same views with the earliest clock-to-output, for early paths
   * - ``hsd.v``
     - final netlist, antenna diodes kept and fillers left out
   * - ``hsd_slow.spef``, ``hsd_typ.spef``, ``hsd_fast.spef``
     - parasitics of the final routing, the kit's nominal extraction for
       the typical corner, scaled by 1.12 for the slow and 0.88 for the
       fast corner as sign-off scales it
   * - ``hsd_func.sdc``, ``hsd_shift.sdc``
     - constraints of both modes, read on the flat netlists at the slow
       corner, with the port budgets resolved to numbers against reference
       pins of ``hsd.v`` and ``hsd_lane.v``
   * - ``hsd_lane/hsd_lane.lef``
     - lane abstract, obstructions from Metal1 to Metal5, TopMetal1 supply
       straps as pins
   * - ``hsd_lane/hsd_lane_*.lib``
     - lane views at the same three corners, late and early, with
       ``clk_core`` and ``clk_half`` at the lane's own pins
   * - ``hsd_lane/hsd_lane.v``, ``hsd_lane/hsd_lane_*.spef``
     - lane netlist and parasitics (``hsd.v`` instantiates ``hsd_lane``
       four times)

Flat timing of the block reads both netlists and, for each lane instance,
the lane SPEF with ``read_spef -path``. Because the constraints name
reference pins inside the hand-off netlists, they can be used as written
only with ``hsd.v`` and ``hsd_lane.v``.

Every signal pin of both abstracts carries antenna values, and so does
the lane abstract that the top is built on
(``build/hsd_lane/views/hsd_lane.lef``). ``scripts/antenna_values.py``
writes them from the level's final database, right after the abstract,
in ``make lane-views`` and ``make handoff``. An input gets
``ANTENNAGATEAREA``, the sum of the gate areas of the cell pins that its
net reaches inside the level, and ``ANTENNADIFFAREA``, the diffusion of
the antenna diodes on that net (``flow/common/edge_diodes.tcl``). An
output gets ``ANTENNADIFFAREA``, the diffusion of the cell that drives it
and of any diode on its net. The cell values are those of the kit's
standard-cell and SRAM LEFs as the database holds them, and each value is
given on the layer that the pin is drawn on. The AHB-Lite inputs that the
block does not read reach no cell and get a gate area of 0. The make step
stops if a pin is left without a value or if a cell on a port's net has
no antenna area.

.. list-table:: Antenna values of the abstracts, in um\ :sup:`2` (lane run 9 and top run 10)
   :header-rows: 1

   * - abstract
     - inputs
     - gate area
     - diode diffusion
     - outputs
     - driver diffusion
   * - ``hsd_lane.lef``
     - 142
     - 0.1092 to 2.9016 (``clk_core``)
     - 2.0154 on each input, 4.0308 on ``clk_core``
     - 102
     - 0.7068 to 0.7086
   * - ``hsd.lef``
     - 131, of which 10 unread
     - 0.1092 to 1.4508 (``hclk``)
     - 2.0154 on 120 inputs, none on ``clk_core``
     - 109
     - 0.6772 to 0.7086

Before these values, the top's antenna check passed with the note "not
checked, for want of ANTENNAGATEAREA in the LEF: the inputs of hsd_lane",
because a lane pin without a gate area is no gate to check_antennas. On
top run 10 with the lane values loaded into its ``hsd_lane`` master,
``signoff run signoff/hsd.toml --only antenna`` passed without the note,
with no net over the rule, as before. check_antennas then judged all 568
lane input pins on 467 nets. The highest cumulative ratio at a lane pin
was 5,506 (``u_lane2/edge_in_data[44]`` on TopMetal1), against 54,480
allowed with the diffusion of the pin's diode and of the driving lane's
output (``runs/antenna_values.rst``).

Every arc of the ``hsd`` views counts from the ``clk_core`` or ``hclk``
pin. The divided clocks cannot be held in a Liberty view, so the arcs of
the result stream and of ``out_clk`` count from ``clk_core`` as well. At
the level above, declare the forwarded clock and keep the result stream on
its ``clk_half`` cycle:

.. code-block:: tcl

   create_generated_clock -name out_clk -source [get_pins u_hsd/clk_core] -edges {1 2 5} [get_pins u_hsd/out_clk]
   set_multicycle_path 2 -setup -start -from [get_clocks clk_core] -to [get_clocks out_clk]
   set_multicycle_path 1 -hold -start -from [get_clocks clk_core] -to [get_clocks out_clk]
   set_multicycle_path 2 -setup -end -from [get_clocks out_clk] -to [get_clocks clk_core]
   set_multicycle_path 1 -hold -end -from [get_clocks out_clk] -to [get_clocks clk_core]

The views leave out the common clock path of ``out_clk`` and the result
registers, so a check of the result stream against ``out_clk`` reads up to
69 ps worse from the views than from flat timing (slow corner, top run 10).
Setup and hold checks at the inputs are single values taken with an ideal
input edge, and every driver adds its own delay. The shift mode is not in the views and is
timed on the netlists with ``hsd_shift.sdc``. In the functional mode no
path reaches ``haddr[1:0]``, ``hburst``, ``hprot``, ``htrans[0]``,
``scan_enable`` and ``test_mode``, so these ports have no arcs.

Sign-off status
---------------

Both levels pass their whole ``signoff run`` on the databases of release
1.1. Lane run 9 gives ``SIGNOFF PASS hsd_lane`` with 29 checks passed, and
top run 10 gives ``SIGNOFF PASS hsd`` with 30, DRC with the kit's extra
rules, LVS, IR drop, the power grid, electrical checks and the ``levels``
check among them. The release runs pass as well, with 30 checks for the
lane (lane run 9) and 31 for the top (top run 10). The project's own checks
pass on the same databases.

.. list-table:: Flat timing across both levels, worst slack in ns (``scripts/flat_timing.sh``, top run 10 with lane run 9)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - functional
     - slow
     - +0.702
     - +0.288
   * - functional
     - fast
     - +2.920
     - +0.077
   * - shift
     - slow
     - +3.332
     - +0.288
   * - shift
     - fast
     - +6.316
     - +0.077

.. list-table:: Lane clock window, ``clk_half`` less ``clk_core`` at the lane pins, in ns (``scripts/clock_check.tcl``, top run 10 with lane run 9)
   :header-rows: 1

   * - corner
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - slow
     - +0.067
     - +0.067
     - -0.051
     - -0.043
   * - fast
     - +0.030
     - +0.031
     - -0.018
     - -0.015

The clock check reads the window at the first cells behind each pin, midway
between the early and the late arrival, and holds it to 0.18 ns either way.
That bound is the 0.25 ns window of :doc:`plan` (section Lane clock window)
less the 0.07 ns that its budget keeps for on-chip variation on the
unshared trunk, which flat timing applies as a derate. Top run 9 missed the
window at lanes 0 and 1 (+0.456 and +0.430 ns at the slow corner) and flat
hold by 0.078 ns at the fast corner, and top run 10 fixed both with the
trunk spacing rule and the trim after detailed routing recorded in
``runs/closure.rst`` (section Third attempt on the lane clock window: top
run 10).

Utilization and channels (lane 52.8% as placed, channels of 30 and 40 um),
scan shift at both levels and the divider phase on the final netlists pass
on the same databases, and the four-state check passes on the RTL. The own
checks time the slow and fast corners, and the typical corner is not timed
flat.

Neither ``signoff run`` measures the lane clock window. The lane is signed
off with the window as clock uncertainty, and the top times the lanes
through their Liberty views, so a path between the two clocks inside a
lane is timed together with the top's trunks only by the own flat timing.
A chip-level analysis on the hand-off views will not see such paths
either, because they lie inside the block.
