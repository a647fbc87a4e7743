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
     - ``rst_n`` alone for 110 ns in mid-frame
     - ERROR on a coefficient write in the first cycle after, registers kept,
       ``CTRL.ENABLE`` cleared, recovery frame with reset coefficients
     - DR5
   * - ``reset_ahb``
     - ``hresetn`` alone for 110 ns in mid-frame
     - ``out_clk`` keeps running, the FIFO drains, registers reset, recovery
       with coefficients and calibration kept
     - DR5
   * - ``reset_both``
     - both resets together for 110 ns in mid-frame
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

The twelve runs take about 10 s of wall time together. The gate-level
check also runs them from three random starts and from all ones under
Verilator's ``--x-initial unique``. Five more runs for the resets are
described under Reset tests.

``TAG_ERR`` cannot be provoked from the ports, since the lanes run in
lockstep by construction. The testbench checks only that it never sets,
and the seam testbench checks the same with the divider bypassed (see
Seam tests).

Reset tests
-----------

The customer's requirements (Nisava-HSD requirements, Hand-off) ask for
five reset cases. The resets are ``rst_n`` and ``hresetn``, and each must
be held low for at least 110 ns (:doc:`interface`, Resets), and every
reset of ``tb/hsd_tb.sv`` lasts exactly that. Its runs ``reset_core``,
``reset_ahb``, ``reset_both`` and ``bridge_reset`` in the table above and
five more runs of the same bench cover the cases:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - stimulus
   * - ``test=reset_minimum``
     - 24 resets of 110 ns in mid-frame, with taps streaming through the
       fall and results leaving the FIFO. ``rst_n`` alone falls once in each
       of the 16 superpixel phases, and ``hresetn`` alone, both together,
       and both staggered by 40 ns each way follow twice each. The fall
       moves through eight points of the ``clk_core`` cycle, so a pulse
       spans 9 or 10 ``clk_core`` edges. In the first ``hclk`` cycle after
       the last release the run makes a refused ``DARK`` write, a refused
       ``CAL`` read, an ``IRQ_MASK`` write or a ``STATUS`` read, and a start
       of frame at the first active ``clk_core`` edge, which the stopped
       decoder must ignore. In the first cycle after
       ``STATUS.DECODER_RESET`` reads 0 it reloads all 128 coefficients,
       writes or reads ``CAL``. The next frame shows whether the coefficients
       are the expected ones, and a whole frame ends the run.
   * - ``test=reset_transfer``
     - Each reset alone and both together, stepped by 7/8 of a ``clk_core``
       period over every cycle of a coefficient write, a ``CAL`` write and
       a ``CAL`` read (423 steps), over the ``SOF_ERR`` toggle's way into
       ``hclk`` (48), during a sustained FIFO overflow, whose ``FIFO_OVF``
       toggle moves in every ``clk_qtr`` cycle (20), and over the
       ``CTRL.ENABLE`` crossing into the decoder (105). After ``hresetn``
       ``STATUS`` must read 0, after ``rst_n`` a bit that was already set
       must stay set and no other bit may appear, and no bit may come back
       once cleared. After a reset in the ``ENABLE`` crossing a misplaced
       start of frame must not set ``SOF_ERR``. A frame on the reset
       coefficients ends the run.
   * - ``test=random_core_first,verilator+rand+reset+2,verilator+seed+21``
     - From a random start, ``rst_n`` alone for 110 ns with the decoder's
       ports watched, then ``hresetn`` alone for 110 ns, register reset
       values, and a frame on the coefficients that ``rst_n`` left
   * - ``test=random_ahb_first,verilator+rand+reset+2,verilator+seed+22``
     - The same with ``hresetn`` first, a ``FRAME`` write in the first cycle
       after it (kept through the later ``rst_n``), and a refused ``DARK``
       write in the first cycle after ``rst_n``
   * - ``test=random_both,verilator+rand+reset+2,verilator+seed+23``
     - From a random start, both resets together for 110 ns

A random-start run fails when a bench variable left without an initial
value reads as zero, so it cannot pass from a start that was not
randomized. The five runs take about 5 s together. They are not in
``design.json``, which already holds the twelve runs that ``signoff``
allows, so they run only once ``signoff/hsd.toml`` names them in an
``[[extra_bench]]`` table. ``signoff`` then counts them for coverage and
mutants but not for ``bench`` or ``gatesim``.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - case
     - runs
     - result
   * - Each reset alone in mid-traffic
     - ``test=reset_core`` and ``test=reset_ahb`` (taps and results),
       ``test=bridge_reset`` (bus), ``test=reset_minimum``,
       ``test=reset_transfer``
     - pass
   * - An access in the first cycle after each reset ends
     - ``test=reset_minimum``, ``test=random_ahb_first,...``, and in part
       ``test=reset_core``, ``test=reset_ahb``, ``test=reset_both`` and
       ``test=bridge_reset``
     - pass
   * - Each reset at its minimum length, alone and together
     - ``test=reset_minimum``, and at one point of the cycle each
       ``test=reset_core``, ``test=reset_ahb`` and ``test=reset_both``
     - pass
   * - From a random start state
     - ``test=random_core_first,...``, ``test=random_ahb_first,...``,
       ``test=random_both,...``
     - pass
   * - In each cycle of a transfer between clocks
     - ``test=reset_transfer`` (``hclk`` crossings, every ``clk_core``
       cycle), ``test=reset_minimum`` (ratio-clock crossings, every
       superpixel phase), ``test=bridge_reset`` (one point in each ``hclk``
       cycle)
     - pass

In the whole sign-off of top run 17 (RTL of ``6c71780``), the twelve runs
of ``design.json`` passed ``bench`` (16 of 16 items) and ``gatesim``, and
under the coverage check each run of the table, the five above among
them, printed ``BENCH PASS`` as its last line; coverage passed with 99.5%
of lines and 97.6% of branches by the design's own bench.
The older runs cover the second case only in part. ``test=reset_core`` and
``test=reset_both`` write ``DARK`` with its reset value, and a coefficient
write after ``STATUS.DECODER_RESET`` clears writes the value already held,
so a lost or misplaced write would not show there. ``test=bridge_reset``
puts one reset in each ``hclk`` cycle, which reaches about half of the
``clk_core`` cycles of a transfer. Under ``signoff``'s gate-level check the
twelve runs start from random states on the netlists, but always with both
resets held together for 100 to 110 ns at the bench's bring-up, which is up
to 10 ns shorter than the minimum; every later reset of the bench lasts
110 ns.

Reset pins. The bench writes ``rst_n`` and ``hresetn`` from class tasks,
and Verilator 5.046 re-evaluates combinational logic behind such a write
only at the next clock edge. ``link_hclk_rst_n``, the AND of ``hresetn``
and the ``hclk`` copy of ``rst_n`` in ``hsd_clocks``, therefore switched
at the next ``hclk`` edge, so the ``hclk`` end of the bridge entered and
left reset one ``hclk`` cycle late in every earlier run. A small
testbench with ``hsd_clocks`` alone shows the same, and the same write
from an ``initial`` block does not. The pins are now driven by
edge-triggered copies of the two variables, and every run passes with
them.

The runs were checked to fail on faulty designs, with the bench's earlier
80 ns pulses; that check was not repeated at 110 ns. Each fault below was
put into a copy of the RTL outside the repository, and all seventeen runs
were repeated on it:

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - fault
     - runs that failed
   * - ``hsd_ahb`` registers take no write until the second ``hclk`` edge
       after ``hresetn`` rises
     - ``test=reset_minimum``, ``test=random_ahb_first,...`` only
   * - ``IRQ_MASK`` without reset
     - the three random-start runs, ``test=reset_ahb``, ``test=reset_both``
       (``test=registers`` passes from a zero start)
   * - FIFO write pointer without reset
     - the three random-start runs, ``test=reset_minimum``,
       ``test=reset_transfer``, ``test=reset_core``, ``test=reset_both``
   * - ``clk_core`` end of the status toggles cleared by ``rst_n`` only
     - ``test=reset_transfer``, ``test=reset_ahb``
   * - ``p`` cleared straight from the ``rst_n`` pin
     - all seventeen
   * - ``out_valid`` without reset (``tests/faults/out_valid_no_reset.patch``)
     - ``test=reset_minimum``, ``test=reset_transfer``, ``test=reset_core``,
       ``test=reset_both``

Not run: the nine runs on the netlists (``gatesim`` does not take an extra
bench), the lane's own configuration ``signoff/hsd_lane.toml``, which
would need the same ``[[extra_bench]]`` table, and any Icarus run of this
bench. No simulation here models a synchronizer that resolves late, except
the fault above.

Register tests
--------------

Release 1.2 clocks most registers through gates. A gate that also opens
for another register's load writes the bus data into every register behind
it that has lost its multiplexer.
The register testbench ``tb/hsd_registers_tb.sv`` (top
``hsd_registers_tb``) writes a distinct value into every register that
software can reach and checks that each one holds its own. It was written
from :doc:`interface` and the model, drives only the ports of ``hsd`` like
``tb/hsd_tb.sv``, and reads the same case files. Its one run takes these
steps without a reset between them:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - step
     - what is written and checked
   * - AHB registers
     - After the reset values, two passes write ``ID``, ``CTRL``,
       ``STATUS``, ``IRQ_MASK``, ``FRAME``, ``INDEX`` and ``PEAK_MIN`` one
       at a time, in opposite orders, each with its own word and with ones
       and zeros above the fields. All seven are read back after every
       write, so a register that takes another one's write fails in either
       order. Together the two words set and clear every field bit.
   * - byte lanes
     - The slave serves word transfers only, so no register has byte lanes
       of its own. A byte write to each byte lane and a halfword write to
       each half of every register must answer ERROR, and all seven
       registers are read back after each register's six writes.
   * - calibration
     - 14 words through the bridge's hold registers, at addresses 0 and
       1023, ``0x155`` and ``0x2AA`` and each single address bit, read back
       from both macros. Byte and halfword writes answer ERROR. The entries
       of the next two frames are then loaded.
   * - coefficients
     - Each of the 128 ``DARK`` and ``GAIN`` registers gets a value that no
       other coefficient has. They are write-only and read as zero, so each
       is read once for that, with four byte writes and two halfword writes
       that must answer ERROR. Their values are checked by their effect: the
       frame of the coefficient scene must give the model's 2,048 words.
   * - seams
     - The frames of bench run ``seams`` with its tap skews: configuration A,
       loaded in descending address order, with units 6 and 7, then
       configurations F and G, loaded in random order, with the full-scale
       frames of 3 and 4 blocks. Every word is compared with the model,
       ``out_ready`` stalls within the guarantee, and ``irq`` must stay low.
       All seven registers are read back at the end.

The coefficient scene (``tests/cases/coefficient_scene_*.hex``, written by
``model/gen_coefficient_scene.py``) is what makes the write-only
coefficients visible. Its generator sets each coefficient in the model to
each of the other 63 values of its kind and to one step above and below,
and it stops unless every such change alters a result word. A coefficient
that took another register's value, or lost its write, therefore fails the
run. A register that also takes the write of another address shows only
if that write comes after its own. The scene's set is written in
ascending address order, so that case is covered for every higher address.
Set A follows in descending order for the ``seams`` frames, which show the
other direction wherever two values of set A differ and reach the results,
and the generator does not check that.

``scripts/registers_check.sh`` builds the testbench with Verilator and runs
it three times, from zeros, from a random start and from all ones, on the
RTL or, given the final netlists of the top and the lane, on those with
cell models taken from the Liberty functions. The run covers 1.27 ms of
simulated time. On the RTL a run takes 0.8 s, and on the final netlists of
release 1.1 10 s, after a build of about 4 minutes. CI runs it on the RTL
and ``make signoff`` on the final netlists. ``signoff/hsd.toml`` and
``signoff/hsd_lane.toml`` name it in an ``[[extra_bench]]`` table as run
``registers_seams``, so that coverage and mutants count it at both levels.
``gatesim`` takes no extra bench, which is why the script runs the
netlists. With the run added at the top level, coverage stays at 99.72% of
lines and 97.81% of branches, and 29 of 30 mutants over all modules and 20
of 20 in control logic are caught, with the same survivor as before.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - design
     - result
   * - the RTL of release 1.1
     - pass from all three starts, 20,480 words compared, 240 of them at
       the lane seams
   * - the final netlists of release 1.1
     - pass from all three starts
   * - a ``DARK`` write loads all 16 darks of its lane
       (``hsd_lane_config``)
     - fails at the coefficient scene, from its first word (point row 0,
       column 0)
   * - an ``INDEX`` write also loads ``PEAK_MIN`` (``hsd_ahb``)
     - fails at the read-back after the ``INDEX`` write of the first pass
   * - an edge ring word written into all four words of its slot
       (``hsd_lane_edge``)
     - fails at the coefficient scene, at point columns 128, 256 and 384

The faults were patches on a copy of the RTL and are not in the repository.

Seam tests
----------

Two parts of the lanes were reached by no run above. The edge ring feeds
only the column-0 points of lanes 1 to 3, and the lane result's tag shows
only as ``TAG_ERR``. The seam testbench ``tb/hsd_seam_tb.sv`` (top
``hsd_seam_tb``) covers both. Like the other benches it drives only the
ports of ``hsd``.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - run
     - stimulus
     - checks
   * - ``test=edge_ring``
     - The edge ring scene (``tests/cases/edge_ring_scene_*.hex``), a frame
       of four blocks with the taps started up to 1,020 cycles apart and
       ``out_ready`` stalls within the guarantee. Its calibration entries,
       coefficients and settings are loaded first.
     - Every one of the 8,192 words against the model, ``STATUS`` reads 0
       and ``irq`` stays low.
   * - ``test=capture_tags``
     - ``test_mode`` high and ``scan_enable`` low from before the reset,
       then one block of the same scene.
     - At least 64 words leave the result port, and ``STATUS.TAG_ERR``
       stays clear.

Edge ring. A stuck ring bit shows only in a point whose sample has the
other value in that bit, in a band that the peak fit reads, and only when
the change moves the result. The ring word of slot s mod 4 and row r is read
by two column-0 points per four strips. The frames of the other runs have
smooth, random or saturating spectra, and together they show 3,362 of the
6,144 single stuck ring bits of lanes 1 to 3 (16 words of 64 bits, stuck at
0 or at 1). ``u_lane1.u_edge.g_word[7].word[38]`` stuck at 1, for
example, raises band 14 of lane 1's column-0 points in strips 1 and 2 (mod
4) by 35 or 5. In the points of those frames where that bit is clear,
band 14 is not part of a fitted peak, except in strip 14 of the
four-block full-scale frame. There it is the peak, but with
``D`` = 29,622 the offset stays at 10 sixty-fourths of a band.

The scene is made so that every one of these bits shows
(``model/gen_edge_ring_scene.py``, described in ``tests/cases/README.rst``).
In each odd strip the column-0 point reads ring words of all ones or all
zeros, and its own stacks set each band value exactly, with the corner
sum just above a multiple of 64 for a ring of ones and just below one for
a ring of zeros, so that the smallest change of a ring bit moves the band
value by one. Lane 1's point in strip 13, for example, reads a ring of
zeros and has the values 7970, 7971, 7970, 7943, 7943, ... 7131, 7131,
7131, with one peak at band 1. With bit 38 of word 7 stuck at 1, band 14
reads 7136 and becomes a second peak. The generator checks all 6,144 bits
in the model and stops if one of them leaves every column-0 word as it is.

Tags with the divider bypassed. ``hsd_lane_result`` takes the tag into its
divide stage at half phase 0 and into ``res_tag`` at half phase 7. A fault
that inverts the divide stage's tag in every cycle without a load inverts
it six times in functional operation, where the half phase moves once per
``clk_half`` cycle, so ``res_tag`` is not changed and the fault is
equivalent there. ``signoff`` cannot prove that, because it cuts the
window that produces ``half_phase``. With ``test_mode`` high every clock
gate is open, so ``clk_half`` and ``clk_qtr`` are ``clk_core`` and each half
phase lasts two edges. ``res_tag`` then takes the tag after thirteen
inversions. The lanes still share the sequencer, enable and reset in that
mode, so their tags must agree and ``TAG_ERR`` must stay clear, as
:doc:`interface` states for any input sequence. The run checks that. It
does not check the result words, for which the specification gives no
function in test mode.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - design
     - result
   * - the RTL of release 1.2
     - both runs pass, ``edge_ring`` in 0.8 s for 378 us of simulated time
       (48 words at lane column 0 of lanes 1 to 3), ``capture_tags`` in
       0.2 s for 91 us (4,053 words)
   * - ``u_lane1.u_edge.g_word[7].word[38]`` stuck at 1
     - ``edge_ring`` fails at point row 13, column 128
   * - ``u_lane3.u_edge.g_word[1].word[5]`` stuck at 1
     - ``edge_ring`` fails at point row 13, column 384
   * - ``u_lane3.u_result.divide_tag[0]`` inverted in every cycle without a
       load
     - ``capture_tags`` fails, ``irq`` rises and ``STATUS`` reads ``0x004``,
       and no word leaves the result port

The three faults were made on a copy of the RTL, each in the one lane that
``signoff`` had drawn, and are not in the repository. ``signoff/hsd.toml``
and ``signoff/hsd_lane.toml`` name the bench in an ``[[extra_bench]]``
table, so that coverage and mutants count both runs at both levels.

Frame fault tests
-----------------

The frame testbench ``tb/hsd_frame_tb.sv`` (top ``hsd_frame_tb``) checks
the frame handling at the ports of ``hsd``: misplaced and dropped frames,
stale strip reports, the frame settings taken at enable, and ``CTRL``
writes in quick succession. It was written from :doc:`interface`, drives
only the ports of ``hsd``, and reads the scene that
``model/gen_frame_scene.py`` writes (``tests/cases/frame_scene_*.hex``,
random pixels, so that a wrong row shows in almost every point). Run
``strip_zero_sof`` places its frames by the phase ``p``, which it counts
from the release of ``rst_n`` as :doc:`interface` (Resets) and
:doc:`plan` (Corner turn) give it. A frame that is cut may stop early, but every word it sends must be
the model's word at that place, and the number it sends must lie within six
lane columns of the read position at the misplaced start of frame.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - run
     - stimulus
     - checks beyond the result words
   * - ``test=ring_sof``
     - ``BLOCKS = 1``, a second start of frame on one tap at row 9, column
       64 + x (x = 0, 40, 150, 230, 299, on taps 0 to 3), then two whole
       frames
     - ``STATUS`` reads exactly ``SOF_ERR`` and ``SKEW_ERR``, so
       ``TAG_ERR`` stays clear
   * - ``test=stale_strips``
     - frame A without tap 2's start of frame and short by d pixels, then B
       and C back to back with tap 2 d cycles early (d = 40, 300, 700 and
       1,000, ``BLOCKS`` 1 and 2), and the cut variant: one tap 1,000
       cycles late, F1 and F2 back to back, a misplaced start of frame on
       tap 0 300 to 700 pixels into F2
     - B, C and F2 whole, ``STATUS`` exactly ``SKEW_ERR`` or ``SOF_ERR``
   * - ``test=settings_enable``
     - 16 rounds of ``CTRL``, ``INDEX``, ``FRAME`` and ``PEAK_MIN`` written
       with no idle cycle, from a stopped decoder and with ``ENABLE``
       cleared and set again at once, with the ``CTRL`` write stepped over
       the ``clk_core`` cycle, then four orders of settings and ``CTRL``
       writes
     - every word against the settings that stood at the ``CTRL`` write,
       settings read back as last written
   * - ``test=enable_clear``
     - 32 rounds from a running decoder: ``ENABLE`` cleared, set 2 to 5
       ``hclk`` cycles later and cleared 1 or 2 cycles after that, then
       about 1 us of starts of frame every 4 cycles on one tap; then two
       whole frames
     - ``STATUS`` stays 0 and no word leaves, since the decoder must not
       start before the third ``p = 15`` edge after the stop
   * - ``test=strip_zero_sof``
     - ``BLOCKS = 1``, frame F on all four taps with its first pixel sampled
       at the edge that ends ``p = 14``, and a second start of frame on one
       tap at each of the 48 pixels from row 3, column 496 to row 4, column
       31, so that the lane's error meets every cycle around the start of
       strip 0 (each pixel on three of the four taps); then a whole frame
     - every word of F that is sent is F's own, ``STATUS`` exactly
       ``SOF_ERR`` and ``SKEW_ERR``
   * - ``test=enable_quick``
     - 48 rounds from a decoder stopped for 200 cycles, with the writes
       stepped over the ``clk_core`` cycle and ``p``. Even rounds: ``CTRL``
       = 1, 0, 1 with no idle cycle, and a frame on all four taps whose
       first pixel is sampled at the first edge 53 cycles or more after the
       clear. Odd rounds: ``CTRL`` = 1, 0 with no idle cycle, and a start of
       frame in every cycle of one tap from the seventh edge after the clear
     - even rounds: the frame whole; odd rounds: ``STATUS`` stays 0, since
       the decoder must stop by the fourth edge after the clear

``tb/hsd_lane_frame_tb.sv`` runs ``ring_sof`` at the ports of lane 0 alone,
with a divider and a sequencer of its own in the bench, at ``INTERPOLATORS``
2, 3 and 4. ``scripts/frame_check.sh`` builds both benches with Verilator
and runs the nine runs (about a minute, most of it in the builds), on the
RTL given. ``signoff/hsd.toml`` and ``signoff/hsd_lane.toml`` name the
benches in ``[[extra_bench]]`` tables, and seven ``[[fault]]`` tables plant
the faults of ``tests/faults/`` for ``signoff``'s ``faults`` check. CI runs
the script on the RTL and with ``ring_sof_kept.patch``.

Results of ``scripts/frame_check.sh`` on each design:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - design
     - result
   * - the RTL of ``ca2f30b``
     - ``ring_sof`` 6 of 6 scenarios wrong (frame 0, tap 0, x = 0, point
       704 sent as ``60f5117ec09c3032`` for ``60ed427ec09c3ddc``),
       ``stale_strips`` 14 of 14, ``settings_enable`` 17 of 20, the lane
       runs 4 of 4 each
   * - the RTL of ``cc61a13``
     - ``strip_zero_sof`` 1 of 48 scenarios wrong (tap 3, row 4, column 14:
       point 7, lane 3 column 1, sent as ``60fa207b804bcc4f`` for
       ``67b8049bb3f385a7``, and 112 more words of strip 0 wrong),
       ``enable_quick`` 19 of 48 (frames 53.0 to 53.6 cycles after the
       clear lost, and ``SOF_ERR`` after a set and clear); the other seven
       runs pass
   * - this RTL
     - every run passes: 338,264 words and 4,779 lane points per
       ``INTERPOLATORS`` compared
   * - ``ring_sof_kept.patch`` (the lane keeps its strip)
     - ``ring_sof``, ``stale_strips``, ``strip_zero_sof`` and the three lane
       runs
   * - ``tag_partial_round.patch`` (``TAG_ERR`` for a partial round)
     - ``ring_sof``, ``stale_strips`` and ``strip_zero_sof``, through ``STATUS``
   * - ``stale_strip_counted.patch``
     - ``stale_strips``, 13 of 14 scenarios
   * - ``settings_unheld.patch`` (settings copied from the AHB registers)
     - ``settings_enable``, 17 of 20 scenarios
   * - ``enable_answer_late.patch`` (the decoder answers the request only
       once it has started)
     - ``enable_clear`` and ``enable_quick``: a set cleared before the start
       is never answered, and no later set reaches the decoder
   * - ``strip_start_after_error.patch`` (a lane takes a ``seq_first``
       start in the period of its own misplaced start of frame)
     - ``strip_zero_sof``, 1 of 48 scenarios, as on ``cc61a13``
   * - ``enable_stop_held.patch`` (the stop waits for the run copies'
       request to fall)
     - ``enable_quick``, 19 of 48 rounds, as on ``cc61a13``

Limits. With the late tap 3 and a misplaced start of frame 700 pixels into
F2, lane 3 writes row 3 before it is read, so a wrong count changes no
word; the runs with taps 1 and 2 late show a wrong count through the edge
link. Three orders in ``settings_enable`` guard the right behaviour and
would pass on a design that copies the settings late. ``enable_clear``
assumes the latest stop, and its margin in the rounds with the set 5
cycles after the clear is about six ``clk_core`` cycles. ``strip_zero_sof``
sweeps the misplaced pixel at one phase of F against ``p``, and only one
of its 48 scenarios meets the cycle in which the sequencer cannot yet see
the error. ``enable_quick`` runs ``hclk`` at 50 MHz only. Simulated
synchronizers resolve at once, so the late resolution that the
interface's bounds allow for is not exercised, nor is a capture of half old
and half new settings, and the runs hold resets for 150 ns. The lane bench
tests lane 0, which has no west neighbour.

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
   * - ``scripts/registers_check.sh``
     - register testbench ``tb/hsd_registers_tb.sv`` (see Register tests)
       from three starts, on the RTL, or on the final netlists given as
       arguments
     - ``DARK`` writes that load every dark of the lane, an ``INDEX`` write
       that also loads ``PEAK_MIN``, an edge ring word written into its
       whole slot
   * - ``scripts/frame_check.sh``
     - frame testbenches ``tb/hsd_frame_tb.sv`` and
       ``tb/hsd_lane_frame_tb.sv`` (see Frame fault tests), on the RTL
     - the RTL of ``ca2f30b`` and ``cc61a13``, and the seven patches named
       there
   * - ``scripts/xprop_check.sh``
     - two four-state Icarus runs of the RTL, each run whatever the other
       gives. ``tb/hsd_xprop_tb.sv``: no control output (``out_valid``,
       ``hreadyout``, ``hresp``, ``irq``, ``out_clk``) is X or Z after reset,
       and the configuration bus and the calibration macro pins change only
       in the time step of a ``clk_core`` edge, under ``rst_n`` in mid-traffic
       and ``hresetn`` in each ``hclk`` cycle of a coefficient and a
       calibration write. ``tb/hsd_tie_tb.sv``: ``scan_out[7:0]`` of ``hsd``
       and ``scan_out[3:0]`` of each lane inside it read 0 at every change
       and every ``clk_core`` edge from the start of the run, through both
       resets, ``rst_n`` alone in mid-traffic, tap traffic, and scan shift at
       25 MHz with ``test_mode`` and ``scan_enable`` high and one capture
       edge (see Tied outputs)
     - ``tests/faults/out_valid_no_reset.patch``, and the design with
       asynchronously asserted bridge resets (DR10, DR11);
       ``tests/faults/scan_out_untied.patch`` (the lane's tie removed)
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
       every path between two ratio clocks (0.7 ns at most), and the lane
       clock window at every lane's pins (``clk_half`` less ``clk_core``,
       nominal, 0.18 ns at most), on the same flat design; lockup latches
       and spare flops are left out, since they pass data only in shift or
       not at all (``make clock-check``)
     - the same fault (``make clock-check-catches``)
   * - ``scripts/utilization.py``
     - the placed lane's utilization against the 53% that sizes it, the
       final lane's figure beside it, and the channels of the top (40 um at
       most) (``make utilization``)
     - ``tests/faults/floorplan_squeezed.py``, a lane core cut to 80% and
       lane 1 moved by 20 um (``make utilization-catches``)

Tied outputs. The RTL ties ``scan_out`` low at both levels
(:doc:`interface`, Top-level ports and Lane partition ports); the chains
drive it only after scan insertion. Without the lane's tie,
``scan_out[3:0]`` of ``hsd`` is undriven, and no bench but
``tb/hsd_tie_tb.sv`` reads ``scan_out`` on the RTL: the other benches leave
it unread, and the scan shift bench reads it on the stitched netlists only,
where the chains drive it. In CI the tie bench passes on the RTL and fails on
``tests/faults/scan_out_untied.patch``: ``scan_out`` of ``hsd`` reads
``0000xxxx`` and each lane's ``xxxx`` from the first time step.

``make signoff`` runs the signoff command on both levels, then these checks
on the final databases, the scan shift on both final netlists, the phase
check and the register testbench on the final netlists and the four-state
check, and then each
deliberate fault of the final-layout checks.

Mutants and coverage
--------------------

``signoff`` draws its mutants from the RTL and reruns the testbench on
each. In the latest run all 30 mutants over all modules and all 20 in
control logic were caught, against bars of 26 and 14, after two of each
had been proved equivalent and redrawn. The three survivors of the draw
before the seam testbench, two edge ring bits and the divide stage's tag,
are described under Seam tests. The twelve runs of ``design.json`` alone
catch 27 of the 30, which is what counts at a release, where extra benches
do not. The lane partition's own draw runs the same benches with the mutant
in all four lanes, and 28 of 30 and 17 of 20 are caught there. Its five
survivors change no port of ``hsd``, for the reasons given in
``runs/function.rst``. Coverage over the twelve runs alone is 99.7% of
lines and 97.7% of branches. With the extra benches, what is left is the
``TAG_ERR`` event in the bridge, which no input sequence reaches, since
``test=capture_tags`` now takes the ``test_mode`` arm of each generated
reset. Both checks run in CI on every landing.
