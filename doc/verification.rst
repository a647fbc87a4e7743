Verification
============

The decoder is checked against a bit-exact reference model,
``model/hsd_model.py``, written from :doc:`plan` before the RTL.
``model/gen_cases.py`` turns it into the input and expected-result files in
``tests/cases/``, which the top-level testbench ``tb/hsd_tb.sv`` reads. The
testbench was written from the specification, not from the RTL, and drives
and watches only the ports of ``hsd``. The lanes are tested where they
stand, inside the top, so ``designs/hsd_lane.json`` names the same bench
with ``dut.u_lane0`` as the lane instance.

Testbench runs
--------------

Every run compares every result word with the model, and checks in
passing the ``out_clk`` phase after each release of ``rst_n`` (first rising
edge at the fourth ``clk_core`` edge, then every second edge), that
``out_valid`` holds and ``out_data`` stays put while a word waits, that
``out_clk`` stops and ``out_valid`` is low from the fourth ``clk_core`` edge
after ``rst_n`` falls, that no extra word
appears, and the two-cycle form of every ERROR response. Most frames are one
block of 16 rows (``FRAME.BLOCKS = 1``) to keep the runs short.

.. list-table::
   :header-rows: 1
   :widths: 14 44 30 12

   * - run
     - stimulus
     - checks beyond the result words
     - review item
   * - ``workload``
     - four frames back to back with no gaps, random ``out_ready`` stalls
       within the guarantee
     - throughput (``FIGURE points_per_second``), the first point after
       reset, ``irq`` stays low
     - DR1, DR2
   * - ``skew``
     - two frames at a tap skew of 1,024 cycles back to back, one at 1,025,
       one aligned
     - ``SKEW_ERR``, ``irq``, write-1-to-clear, no word of the dropped frame
     - DR1
   * - ``sof_phase``
     - taps starting their frames at each of the four phases of the write
       slots, then random ``tapK_valid`` gaps
     - exact results in every phase
     - DR6
   * - ``seams``
     - two frames whose peaks jump at every lane border, with the west lanes
       late, then the east lanes, then the full-scale frames of 3 and 4
       blocks, whose darks and gains cover every bit and whose samples also
       saturate from each product bit above the 16-bit range alone
     - every point, 216 of them at point columns 127, 128, 255, 256, 383 and
       384
     - DR7
   * - ``reset_core``
     - ``rst_n`` alone for 80 ns in mid-frame
     - ERROR on a coefficient write in the first cycle after, registers kept,
       ``CTRL.ENABLE`` cleared, recovery frame with reset coefficients
     - DR5
   * - ``reset_ahb``
     - ``hresetn`` alone for 80 ns in mid-frame
     - ``out_clk`` keeps running, the FIFO drains, registers reset, recovery
       with coefficients and calibration kept
     - DR5
   * - ``reset_both``
     - both resets together for 80 ns in mid-frame
     - as above, recovery with reset coefficients
     - DR5
   * - ``bridge_reset``
     - each reset swept over every ``hclk`` cycle of a coefficient write, a
       calibration write and a calibration read
     - ERROR where ``rst_n`` cuts a waiting transfer more than three
       ``hclk`` cycles before its end, a calibration write in
       both macros or in neither, an access in the first cycle after each
       reset
     - DR5
   * - ``registers``
     - reset values, field masks, unmapped addresses, idle and busy
       transfers, a burst, every non-word size, calibration access while
       enabled and just after clearing ``ENABLE``
     - ``CAL_SEL``, ``IRQ_MASK`` bit by bit, configuration taken at enable
     -
   * - ``overflow``
     - ``out_ready`` stalls of exactly 28 cycles, then of 200 and 223
     - ``FIFO_OVF``, one run of dropped points, no corrupted word
     -
   * - ``sof_err``
     - misplaced starts of frame, ``ENABLE`` cleared in mid-frame, new
       coefficients while enabled
     - ``SOF_ERR``, no strip started after a misplaced start, coefficient
       changes from the next frame
     -
   * - ``restart``
     - a frame with peaks that trade strength between neighbouring points,
       then twelve frames in which ``ENABLE`` is cleared while strip 0's
       points are on their way and set again at once, after a calibration
       write, a calibration read or nothing, then a whole frame
     - 72 pairs with equal heights in band order and equal thickness, only
       an unbroken run of each stopped frame, the calibration words written
       meanwhile
     - DR12

The twelve runs take about 10 s of wall time together. They also pass from
three random starts and from all ones under Verilator's
``--x-initial unique``, which is how the gate-level check starts them.

``TAG_ERR`` cannot be provoked from the ports, since the lanes run in
lockstep by construction. The testbench checks only that it never sets.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - check
     - what it does
     - seen to fail on
   * - ``scripts/phase_check.sh``
     - phase testbench ``tb/hsd_phase_tb.sv``: every edge of the three gate
       outputs of ``u_clocks`` against the reset phase, over six releases at
       different points of the ``clk_core`` cycle and resets in mid-run, and
       every change of the divided gates' enables, which must fall in the
       time step of a ``clk_core`` edge; on the RTL, or on a netlist given as
       argument
     - ``tests/faults/qtr_enable_late.patch`` (DR8), and the design with an
       asynchronous clear of ``p`` (DR10)
   * - ``scripts/xprop_check.sh``
     - four-state Icarus run: no control output (``out_valid``,
       ``hreadyout``, ``hresp``, ``irq``, ``out_clk``) is X or Z after reset,
       and the configuration bus and the calibration macro pins change only
       in the time step of a ``clk_core`` edge, under ``rst_n`` in mid-traffic
       and ``hresetn`` in each ``hclk`` cycle of a coefficient and a
       calibration write
     - ``tests/faults/out_valid_no_reset.patch``, and the design with
       asynchronously asserted bridge resets (DR10, DR11)
   * - ``scripts/scan_check.sh``
     - shifts a pattern through every chain of a stitched netlist with
       ``test_mode`` and ``scan_enable`` high, and flags any generated reset
       that moves during shift (DR4)
     - ``tests/faults/scan_broken_chain.tcl``
   * - ``scripts/check_floorplan.py``
     - holds the placed databases and the flow settings to the floorplan and
       scan targets: utilization, halos, pin sides, macro orientation,
       channels, routing layers, scan flops
     - ``tests/cases/hsd_lane_bad_floorplan.mk``
   * - ``scripts/flat_timing.sh timing``
     - flat timing in ``sta`` of the top with its four lanes, from both
       levels' final databases and parasitics, each mode and corner in a
       session of its own; setup and hold slack, and the worst path across
       each lane's edge (``make flat-timing``)
     - ``tests/faults/lane_clock_late.tcl``, 1 ns more on lane 1's
       ``clk_core`` net (``make flat-timing-catches``)
   * - ``scripts/flat_timing.sh clocks``
     - insertion delay of every register and macro clock pin from the
       ``clk_core`` and ``hclk`` ports (5.1 ns and 3.0 ns at most), the spread
       within each clock and the skew between launch and capture register of
       every path between two ratio clocks (0.7 ns at most), on the same flat
       design; lockup latches and spare flops are left out, since they pass
       data only in shift or not at all (``make clock-check``)
     - the same fault (``make clock-check-catches``)
   * - ``scripts/utilization.py``
     - the placed lane's utilization against the 53% that sizes it, the
       final lane's figure beside it, and the channels of the top (40 um at
       most) (``make utilization``)
     - ``tests/faults/floorplan_squeezed.py``, a lane core cut to 80% and
       lane 1 moved by 20 um (``make utilization-catches``)

``make signoff`` runs the signoff command on both levels, then these checks
on the final databases, the scan shift on both final netlists, the phase
check on the final netlists and the four-state check, and then each
deliberate fault of the final-layout checks.

Mutants and coverage
--------------------

``signoff`` draws its mutants from the RTL and reruns the testbench on
each. In the latest run 29 of 30 mutants over all modules and 20 of 20 in
control logic were caught, against bars of 26 and 14. The survivor, a tag
latch condition in ``hsd_lane_result``, changes no port while ``test_mode``
is low; ``runs/function.rst`` gives the reasoning and the monitor runs behind
it. The lane partition's own draw runs the same bench with the mutant in all
four lanes, and 28 of 30 and 16 of 20 are caught there. Its six survivors
change no port of ``hsd``, for reasons given in the same record. Coverage
over the twelve runs is 99.72% of lines and 97.81% of branches.
What is left is the ``test_mode`` arm of each generated reset and the
``TAG_ERR`` toggle, which no input sequence reaches. Both checks run in CI
on every landing.
