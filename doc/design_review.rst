Design review
=============

The plan was reviewed against the requirements before design work began,
by reviewers who had no part in it and worked concrete cases through it.
A second review of the plan during design found DR10 to DR12, and the
review of the plan of release 1.2 found DR13 and DR14. Each row
gives the failing case they showed, its severity, the fix that the
specification in :doc:`plan` now carries, and the test or run that covers
it. The last column names the check; :doc:`verification` and ``runs/`` say
whether it has run and with what result.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Each lane loaded its result at a phase set by its own start of frame
       while the merge read lane k in slot k. With results changing on the
       edge of slot 1, every round mixed lanes 0 and 1 at point p with lanes
       2 and 3 at p + 1; a 4-cycle skew of tap 3 did the same; from reset the
       merge wrote about 512 reset-valued points.
     - high
     - The sequencer starts every strip in all lanes with one strobe on a
       period boundary once all have written it. Results carry valid, first
       of frame and a strip tag; the merge writes only qualified rounds and
       flags a mismatch.
     - Bench run ``skew`` (skew 0, 1,024 and 1,025 cycles) and the first
       point after reset in ``workload``.
   * - DR2
     - At n = 2 a lane has 8 ``clk_half`` cycles per point. One radix-2
       divider shared by both peaks needs 14, so a lane falls 1,024
       ``clk_core`` cycles behind per strip and overwrites a strip still being
       read after two strips.
     - high
     - One divider per peak, each within 16 / n cycles.
     - Bench run ``workload`` (frames back to back, no gaps) and its figure
       ``points_per_second``.
   * - DR3
     - 8.62 ns less 0.52 ns uncertainty, 6.81 ns SRAM clock-to-output with
       OCV, 0.28 ns setup and 0.43 ns OCV on the two trees below the divider
       leaves 0.58 ns for a stack read straight into ``clk_half`` flops, with
       0.7 ns of skew allowed between the trees.
     - high
     - The stack is captured in ``clk_core`` registers along the banks' pin
       rows, and the window loads register to register. The registers hang
       on ordinary leaves of the ``clk_core`` tree beside their bank, not on
       a branch of the bank's own, since the leaves already clock them
       with the banks (see the next column).
     - ``make capture-report`` (``scripts/capture_report.tcl``) on the final
       lane of lane run 9 (``runs/reports/dr3_capture.txt``): capture setup slack +0.686 ns and
       hold slack +2.146 ns, the worst of both corners; the 256 registers
       clocked within 0.185 ns at the slow corner (0.075 ns fast), with
       every bank's ``A_CLK`` inside that range.
   * - DR4
     - The ``rst_n`` synchronizer and the release registers of the divided
       resets are scan flops, so each 0 shifted through them resets every
       lane in mid-shift and the chains unload zeros.
     - high
     - With ``test_mode`` high every generated reset comes from the ``rst_n``
       pin.
     - Scan shift simulation through every chain at the top level
       (``scripts/scan_check.sh``): passes on the final netlists of top
       run 10 and lane run 9, 8 chains (``runs/release.rst``, release 1.1).
   * - DR5
     - Software loads coefficients while ``rst_n`` is low, or ``hresetn`` is
       asserted after the core end took a write but before its acknowledge
       returned. The bus stalls without end, or a write is lost or repeated.
     - high
     - Both ends of every handshake are reset by either reset, ``rst_n`` is
       also synchronized on ``hclk``, and an access behind a side in reset
       gets ERROR with ``STATUS.DECODER_RESET`` set.
     - Bench runs ``reset_core``, ``reset_ahb``, ``reset_both`` and
       ``bridge_reset``.
   * - DR6
     - With dynamic write priority, half of the write phases collide with a
       read for a whole frame; the read moves one ``clk_core`` cycle, lands a
       ``clk_half`` cycle late, and the window takes the other stack of the
       pair.
     - medium
     - Fixed slots per 16-cycle period, a one-word write buffer and a capture
       flag with each read.
     - Bench run ``sof_phase`` (start of frame in each of the four phases).
   * - DR7
     - Column 0 of lanes 1 to 3 used its own stack for the missing west
       neighbour, so 1,152 points per frame along three full-height columns
       were not co-registered.
     - medium
     - The edge link sends each lane's column-127 words to its east
       neighbour, which keeps them in a 16-word ring.
     - Bench run ``seams`` on an image with a lateral slope (point columns
       127, 128, 255, 256, 383 and 384), against the reference model.
   * - DR8
     - ``clk_qtr`` rising one ``clk_core`` cycle late leaves ``out_clk``, the
       data and the first ``out_valid`` unchanged, while the lane-to-merge and
       FIFO paths get 8.62 ns in silicon against the 17.24 ns that timing
       checked.
     - medium
     - A phase testbench watches the three gate outputs of the divider on
       the RTL and the final netlist.
     - ``scripts/phase_check.sh`` (``tb/hsd_phase_tb.sv``) on the RTL in
       CI, seen to fail with the ``clk_qtr`` enable decoded one count late;
       the final netlist is still to come.
   * - DR9
     - Two 784.48 um banks side by side fix the lane width at about
       1,630 um. At 53% with 400,000 um\ :sup:`2` of cells a lane is
       1,160 um tall and the die about 7.5 x 1.3 mm (5.8:1); a 5:1 strip
       would need the lanes at 44.5%.
     - medium
     - 53% governs as a target, and the outline is stated as derived.
     - The floorplan check's utilization figure and the die size in the
       README.
   * - DR10
     - ``rst_n`` falls just before a ``clk_core`` edge while ``p`` is odd.
       Its asynchronous clear of ``p`` moves the gate enables of
       ``clk_half`` and ``clk_qtr`` inside their latches' setup window, so
       ``out_clk`` can carry a runt pulse into logic timed for 17.24 ns, and
       the calibration macros can take a runt edge while their pins change.
     - high
     - ``rst_n`` is synchronized on both edges. ``p`` and the ``clk_core``
       domain clear just after a ``clk_core`` edge, and the divided domains
       one edge later, once both gates are shut. The decoder runs on for two
       edges after ``rst_n`` falls.
     - ``scripts/phase_check.sh`` (gate enables move only at ``clk_core``
       edges) and ``scripts/xprop_check.sh`` (macro pins), both seen to fail
       on the earlier design; bench runs ``reset_core`` and ``reset_both``.
   * - DR11
     - ``hresetn`` falls just before a ``clk_core`` edge while a coefficient
       write is on the configuration bus. Its asynchronous clear of the
       bridge's ``clk_core`` end clears some address and data bits while the
       lane still takes the strobe, and a running lane stores a wrong value.
       A calibration write meets the same at the macros' pins. ``rst_n``
       can likewise change the inputs of the AHB state register between
       ``hclk`` edges, and where it meets the far side's acknowledge it can
       end a transfer with a one-cycle ERROR. The
       coefficients do not survive ``rst_n``, so ``rst_n`` cannot leave a
       wrong one.
     - high
     - ``hresetn`` is synchronized on both edges into ``clk_core`` and
       ``clk_qtr``, and ``rst_n`` into ``hclk``, so every end of the bridge
       clears at its own clock edges. A write already on the bus or at the
       pins completes or has no effect.
     - ``scripts/xprop_check.sh`` (``hresetn`` in each cycle of a
       coefficient and a calibration write), seen to fail on the earlier
       design; bench run ``bridge_reset``.
   * - DR12
     - ``ENABLE`` is cleared while a strip's points are in the lanes and set
       again within about 180 ns. A lane drops its points only where it
       sees the decoder stopped at its half-phase 0 and 7 edges, so results
       of the old strip reach the FIFO after the restart and are sent, after
       a gap, ahead of the next frame. A table access between the two writes
       keeps ``ENABLE`` low long enough, with a margin of some ten ``hclk``
       cycles that rests on the access's own latency.
     - medium
     - The decoder's enable is formed in ``clk_core`` and rises no earlier
       than the third ``p = 15`` edge after it fell, and ``clk_qtr`` takes
       that copy, so every old point meets a closed FIFO gate. A point that
       meets a table access at the macros is dropped with the rest.
     - Bench run ``restart`` (twelve restarts at spread phases, with a
       calibration write, a read or nothing between), seen to fail on the
       earlier design.
   * - DR13
     - The first plan of release 1.2 gated the configuration by coefficient
       group and the edge ring by slot, and took out every gated register's
       multiplexer. Sixteen dark writes of 100, 104, up to 160 then leave all
       sixteen dark registers at 160, and a ring slot that takes one 64-bit
       word per sensor row ends up holding the row-3 word four times: 1,152
       wrong points a frame in column 0 of lanes 1 to 3, with no status.
     - high
     - A gate serves only registers written by the same load: each
       coefficient, each ring word, each window stack, each bank's capture
       registers, each FIFO entry, each AHB register, the bridge's hold
       groups. A register whose gate could open for another load keeps its
       multiplexer (:doc:`plan`, Clock gating).
     - Register bench ``hsd_registers_tb`` (``scripts/registers_check.sh``):
       a distinct word in every AHB register, read back, every byte and
       halfword write refused, 128 distinct coefficients checked by a frame
       against the model, writes to the unmapped words above them, then the
       ``seams`` frames, on the RTL in CI and on the final netlists in
       ``make signoff``. Seen to fail on one gate over a lane's dark
       coefficients (``tests/faults/dark_shared_gate.patch``, also a fault
       of the sign-off).
   * - DR14
     - The insertion budget (0.6 ns root and divider gate, 1.6 ns trunk,
       2.4 ns in the lane, 4.6 ns against 5.1 ns) has no line for a second
       ``sg13g2_slgcp_1`` in front of a gated lane register. About 0.5 ns
       below a branch buffer, a gated register reaches about 5.1 ns, and
       keeping the crossing skew moves the whole lane and the top's matched
       sinks, or the lane result to merge path loses that much setup.
     - medium
     - Each gate takes the place of the branch buffer that feeds its group,
       and its delay at its real load is a budget line of its own, inside
       the lane's 2.4 ns. The lane's trees are balanced through the gates,
       and the top's matched sinks follow the lane's mean register latency
       from its slow view (:doc:`plan`, Timing).
     - ``make clock-check`` on the routed build: the insertion of every
       gated sink against 5.1 ns, with a deliberate fault
       (``tests/faults/gated_group_late.tcl``), the skew at every crossing
       and the lane clock window. ``make flat-timing``: the lane result to
       merge path of every lane in both modes at both corners.

The review also corrected one figure with no failing case: the macros'
setup of about 0.9 ns applies to ``A_MEN`` and ``A_WEN``, while data and
mask have negative setup and up to 1.2 ns of hold at the slow corner. The
second review's case of two peaks that trade strength between neighbouring
points (1,000 and 990 at bands 5 and 10, then 990 and 1,000) did not fail:
the peaks are put in band order and the thickness takes the magnitude. Bench
run ``restart`` compares 72 such pairs.
