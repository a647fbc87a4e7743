Antenna values in the abstracts
===============================

OpenROAD's ``write_abstract_lef`` gives a block's pins their shapes and
nothing else. The lane abstract that the top is built on therefore had no
``ANTENNAGATEAREA``, and check_antennas takes an input pin without one for
no gate at all. The top's wires into the lane inputs were never judged,
and the top's sign-off said so in a note. The hand-off abstracts of both
levels had the same gap.

``scripts/antenna_values.py`` now runs in OpenROAD's Python right after
each abstract is written, on the database that the abstract came from. It
follows every port's net to the first cells and writes, ahead of the
pin's ``PORT``:

- on an input, ``ANTENNAGATEAREA`` as the sum of the gate areas of the
  cell inputs on the net, and ``ANTENNADIFFAREA`` as the sum of the
  diffusion of its antenna diodes, where it has any;
- on an output, ``ANTENNADIFFAREA`` as the diffusion of the driving cell
  and of any diode on the net.

Each cell pin counts with its largest entry, as check_antennas reads it,
and each value carries the layer that the pin is drawn on. The database's
cell values are the kit's: the platform's standard-cell LEF differs from
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef``
only in its ``BUSBITCHARS`` line. The script is in Python because the Tcl
binding of ``dbMTerm getDiffArea`` wants an output vector. It stops with
``ANTENNA FAIL`` when a pin of the abstract is no port of the database, a
port has no pin, a cell on a port's net has no antenna area, an output has
no driver, or a written pin lacks its value. An input that reaches no cell
gets a gate area of 0, so that it is told apart from a pin left without
values.

Runs on release 1.1
-------------------

Both runs used copies of lane run 9 and top run 10 in the working tree's
``build/``, on two threads.

``make lane-views`` wrote the lane views again from lane run 9's
``6_final.odb``. The three Liberty views and the latency files came out
byte for byte as before, and the abstract gained 386 lines, two on each
input and one on each output::

   antenna values of hsd_lane written to .../build/hsd_lane/views/hsd_lane.lef
     142 inputs: gate area 0.1092 to 2.9016 um2, diodes on 142 with 2.0154 to 4.0308 um2, 0 reach no cell
     102 outputs: diffusion 0.7068 to 0.7086 um2

``make handoff`` ran on copies of both ``6_final.odb`` and ``6_final.gds``
(``HANDOFF_TOP_RESULTS`` and ``HANDOFF_LANE_RESULTS`` outside ``build/hsd``,
so that the top's rules did not wake). Its lane abstract equals the one
above, and ``hsd.lef`` gained 360 lines::

   antenna values of hsd written to .../build/handoff_ant/hsd.lef
     131 inputs: gate area 0.1092 to 1.4508 um2, diodes on 120 with 2.0154 to 2.0154 um2, 10 reach no cell
     109 outputs: diffusion 0.6772 to 0.7086 um2

The ten inputs without cells are the AHB-Lite inputs that the block does
not decode (``haddr[1:0]``, ``htrans[0]``, ``hburst``, ``hprot``). The one
connected input without a diode is ``clk_core``, which
``edge_diodes.tcl`` leaves bare on purpose. Read back with
``odb.read_lef``, ``hsd.lef`` gives ``ANTENNAGATEAREA`` on all 131 inputs
and ``ANTENNADIFFAREA`` on 229 pins (120 inputs and 109 outputs). The
views comparison of the hand-off printed the same lines as in release 1.1
and passed (``VIEWS PASS``).

On lane run 9's ``4_cts.odb``, from which CI takes its views, the script
gave the same gate areas and no diodes, since the diodes go in before
global routing.

``make lane-views-catches`` renames ``cfg_enable`` in a copy of the lane
abstract (``tests/faults/abstract_pin_renamed.sed``), and the script
failed on it as it must::

   ANTENNA FAIL: pin cfg_enable_renamed of .../hsd_lane_renamed.lef is no port of the database, so it gets no value
   ANTENNA FAIL: port cfg_enable has no pin in .../hsd_lane_renamed.lef

The top's check
---------------

The top's database holds the lane master as synthesis read it from the
abstract, so top run 10 still has the lane pins without values. In a new
build this needs nothing, since the top's synthesis stamp hashes the lane
views and the annotated abstract starts the top again from synthesis. To
judge top run 10 now, a copy of its ``6_final.odb`` had the values of the
annotated abstract added to its ``hsd_lane`` master, through
``odb.read_lef`` of the abstract into a scratch database, then
``createDefaultAntennaModel``, ``addGateAreaEntry`` and
``addDiffAreaEntry`` on each of the 244 signal pins. Nothing else in the
database changed. ``signoff run signoff/hsd.toml --only antenna`` ran on
the copy before and after (``build/so_ant_before``, ``build/so_ant``)::

   before  PASS  antenna      1 of 1 items passed, 22 s
                   note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of hsd_lane
   after   PASS  antenna      1 of 1 items passed, 23 s

check_antennas found no violation either way (``Found 0 net
violations``, ``Found 0 pin violations``), so its count did not change.
What changed is what it judges. Run with ``-net`` and ``-verbose`` on the
467 nets that reach a lane input, it reported no lane pin before and all
568 after.

.. list-table:: Top run 10, antenna check before and after the lane values
   :header-rows: 1

   * - figure
     - before
     - after
   * - sign-off antenna note on ``hsd_lane``
     - not checked
     - none
   * - nets and pins over the rule
     - 0 and 0
     - 0 and 0
   * - lane input pins judged
     - 0 of 568
     - 568 of 568
   * - highest cumulative ratio at a lane pin
     - not judged
     - 5,506 against 54,480 (``u_lane2/edge_in_data[44]``, TopMetal1)

The margin rests on diffusion. ``u_lane2/edge_in_data[44]`` is driven by
the neighbouring lane's output (0.7086 um\ :sup:`2`) and protected by its
own diode (2.0154 um\ :sup:`2`), and the kit's rule allows 54,480 at that
diffusion. Without any diffusion the limit would be 200, which 254 of the
568 lane pins exceed, 69 on the edge link and 162 on the configuration
inputs among them. Every one
of those pins has a diode beside its first gate inside the lane, so this
is expected, but it leaves the protection to the diodes and to the
driver's diffusion.

What is not covered
-------------------

- The values give no ``ANTENNAPARTIALMETALAREA``, so the top's check does
  not count the lane's own wire from the pin to its first gate, and the
  lane's check never counts the top's wire. Each level judges its own
  metal only, with the other's gates and diffusion.
- The kit's stricter antenna deck (``signoff help closing``) was not run
  on the joined GDS.
- No ``ANTENNAMODEL`` is written, so readers take the values as
  ``OXIDE1``, as the kit's cells are.
