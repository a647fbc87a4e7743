Size, bench and mutants
=======================

Size and INTERPOLATORS
----------------------

The lane was synthesized at each interpolator count before the floorplan
was sized. Counts are standard cells without buffers, with the four banks
on top. The unit runs used Yosys with the slow library and the flow's ABC
speed script; the flow run used its own settings (``ABC_AREA = 1``).

.. list-table::
   :header-rows: 1

   * - INTERPOLATORS
     - unit synthesis, speed script
     - flow synthesis
     - flops
   * - 2
     - 17,317
     - 20,607
     - 3,516
   * - 3
     - 21,657
     - not run
     - 3,589
   * - 4
     - 19,873
     - not run
     - 3,662

Three is larger than four because stepping through 16 bands in threes
makes the band-select multiplexers irregular. Two comes nearest the
estimate of 18,000 in both counts, so ``INTERPOLATORS`` stays at its
default of 2. The top's own logic is 9,226 cells (flow synthesis).

Bench
-----

All eleven runs pass on the RTL of commit ``2ddf07a`` in 14 to 18 s of
build and run together (``signoff run signoff/hsd.toml --only bench``).
The workload prints ``FIGURE points_per_second 29002320`` against the goal
of 28,901,376.

Mutants
-------

Top level
~~~~~~~~~

``signoff run signoff/hsd.toml --only mutants`` draws from the whole
design, lanes included, so a lane mutant sits in one lane only.

.. list-table::
   :header-rows: 1

   * - run
     - all (bar 26 of 30)
     - control (bar 14 of 20)
   * - first draw, commit ``65c74eb`` working tree
     - 24 caught, 1 equivalent
     - passed
   * - CI trial, commit ``2ddf07a``
     - 25 caught, 1 equivalent
     - passed
   * - richer cases and checks, commit ``6cdb16a``
     - 28 caught
     - 20 of 20 caught
   * - resets on both edges (``7597bde``), deep saturation (this commit)
     - 29 caught, 2 equivalent
     - 20 of 20 caught, 2 equivalent

The survivors of the CI trial were two coefficient bits
(``u_lane3.u_config.gain_table`` bit 8 stuck at 1 and ``dark_table`` bit 2
stuck at 0), a high sample bit in the stack capture and in the edge ring,
the strip tag latch condition in ``hsd_lane_result``, and the missing reset
of the core-side ``ENABLE`` synchronizer. The bench's coefficients and
images were too tame to reach the high bits: the next bench uses random
coefficients over every bit and saturating images.

The next bench added two full-scale frames with random coefficients over
every bit and their complement, spectra that saturate every band, a bound
on when ``DECODER_RESET`` clears, and misplaced starts of frame two cycles
apart. Two survivors remained, and neither changes a port while
``test_mode`` is low:

- ``u_lane3.u_result.divide_tag[0]`` with its load condition inverted: the
  bit toggles in the seven cycles without a load, and ``res_tag`` samples it
  after exactly six toggles, so the tag never differs.
- ``u_bridge.u_sync_core_enable.q`` without reset: ``rst_core_n`` rises only
  on a ``clk_core`` edge, by which time ``q`` has taken the reset value of
  the first stage.

A scratch monitor comparing each mutated signal with the original over all
eleven runs saw no difference. From commit ``7597bde`` on, the prover shows
the second one equivalent. The tag latch condition is the only survivor and
stays listed here.

Lane partition
~~~~~~~~~~~~~~

``signoff run signoff/hsd_lane.toml --only mutants`` draws from the lane's
RTL and runs the top's bench with the mutated lane in all four places, so
the four lanes carry the same mutant and still run in lockstep.

.. list-table::
   :header-rows: 1

   * - run
     - all (bar 26 of 30)
     - control (bar 14 of 20)
   * - first whole run, commit ``7597bde``
     - 27 caught
     - 16 caught, 1 equivalent
   * - deep saturation in the full-scale frames (this commit)
     - 28 caught
     - 16 caught, 1 equivalent

The full-scale frames saturated their samples only through the low bits of
the product. Their pixels follow light levels of at most about 212,000
sample units, well short of the 524,288 (2^19) at which the upper partial
product in ``u_correct`` sets its bit 19. The mutant that drops that bit
from the sum (survivor 28) therefore changed nothing. In units 10 to 16
about one superpixel in seven now has bands driven so far that one bit from
2^16 to 2^19 alone carries the sample over 65,535, and the ``seams`` run
fails on that mutant at the 27th point of the first full-scale frame::

   BENCH FAIL 548667.8 ns: case 12 point row 0 column 262: expected 783301ce63efffff (first 0 valid 11 clipped 1 h0 83301 h1 ce63e t fffff), got 783301cb296fffff (first 0 valid 11 clipped 1 h0 83301 h1 cb296 t fffff)

Six survivors remain. None of them changes a port of ``hsd`` under any
input that the specification allows. The top reads lane results only in
rounds where all four are valid, compares the tags only with each other,
and holds the sequencer in the same reset as the lanes:

- ``u_result.res_valid`` without reset (109) keeps its value through a
  reset until the first result load after it, at the 18th ``clk_core`` edge
  after ``rst_n`` rises. The merge judges a round only in slot 0, and its
  first slot-0 edge after the reset is the 22nd.
- ``u_input.stat_sof`` without reset (108) can stay high only until the
  first ``clk_core`` edge in reset, since the tap registers that drive it
  are reset. The sequencer, which reads it, is held by the same
  ``rst_core_n``.
- ``done`` stuck at 1 in the found flag of peak 0 (1) sets that flag in
  results that are not valid. The four lanes share the sequencer, enable and
  reset, so their valid flags are always equal, a round with an invalid
  result never qualifies, and the flag never reaches the FIFO.
- ``res_tag`` loaded at every ``clk_half`` edge (93) follows the divide
  stage's tag instead of taking it only at the edge that ends p = 15. The
  divide stage changes at the edge that ends p = 1, so at the p = 3 edges,
  where the merge reads the tags, the register still holds the tag from
  before that change, which is what the original loaded at p = 15.
- ``u_arbiter.column_zero`` without reset (16), and inverted at every edge
  while the lane is disabled (106), matters only for the stack loads and
  for the first-point flag of a valid point. Both follow ``strip_active``,
  which is low after a reset and while the lane is disabled, and which a
  strip start sets together with ``column_zero``. A load that was already
  decided when the lane is disabled fills the window of a point that never
  becomes valid, and the next strip starts at lane column 0, which loads
  all four stacks afresh.

A scratch copy of the bench logged every change of the top's outputs and of
the four lanes' outputs after each clock edge, in all twelve runs and from
the all-ones start that the mutant runs use. For all six mutants the top's
outputs matched the original's at every edge. The lanes' outputs differed
as described for 1, 93 and 109, and not at all for 16, 106 and 108. Mutant
108 shows at a lane port only when a reset falls in the cycle of a start of
frame, which no run does, and it would still be masked by the sequencer's
reset. So 1, 93, 108 and 109 change lane ports that the top masks, which
only a bench of the lane alone could watch. All six stay listed here as
survivors.

Coverage
--------

``signoff run signoff/hsd.toml --only coverage`` gives 99.72% of lines (707
of 709) and 97.79% of branches (310 of 317) over the eleven runs, against
90% for each. What is not reached is the six ``test_mode`` reset bypasses
in ``hsd_clocks`` (scan only) and the ``TAG_ERR`` event in the bridge,
which no input can raise because all lanes share one sequencer, enable and
reset.

Release 1.2: seam survivors
---------------------------

``signoff run signoff/hsd.toml --only lock,design,bench,coverage,mutants -j
3`` passed on the release 1.2 RTL (commit ``929ec82``) with three
survivors of the draw::

   note: survivor 1 (all): rtl/hsd_lane_edge.sv:47: u_lane1.u_edge.g_word[7].word[38] stuck at 1 (Yosys's $dff, pin Q, bit 38 of 64)
   note: survivor 11 (all): rtl/hsd_lane_result.sv:42: u_lane3.u_result.divide_tag[0] inverted in 'end else if (half_phase == 3'd0) begin', in the logic of u_lane3.u_result.divide_tag (Yosys's $mux, pin A, bit 0 of 2)
   note: survivor 28 (all): rtl/hsd_lane_edge.sv:47: u_lane3.u_edge.g_word[1].word[5] stuck at 1 (Yosys's $dff, pin Q, bit 5 of 64)

The two ring bits are band 14, bit 6, of ring slot 1 in lane 1 and band 4,
bit 5, of slot 0 in lane 3. A ring sample reaches only the column-0 point
of two strips in four, and there it moves the band value by its weight
times the bit (35 or 5 for the first, 1.5 or 2.5 for the second, before
rounding). The model ran over every case frame and the coefficient
scene with each of the 6,144 single stuck ring bits of lanes 1 to 3. Only
3,362 of them changed a result word. Where the bit had the other value,
the band was mostly not part of a fitted peak, and where it was, the
peak's curvature was too large for the offset to move.

The tag mutant inverts the divide stage's tag bit at every ``clk_half``
edge without a load. ``res_tag`` samples it after six such edges, so it
never differs while ``test_mode`` is low, as the release 1.1 record above
found for the same mutant. With ``test_mode`` high each half phase lasts
two ``clk_core`` edges, and lane 3's tag then differs from the other
lanes' in most rounds.

The fix is the seam testbench ``tb/hsd_seam_tb.sv`` (doc/verification.rst,
Seam tests), with the edge ring scene of ``model/gen_edge_ring_scene.py``,
whose model check shows all 6,144 ring bits, and a run in scan capture
that checks ``TAG_ERR``. Each mutant, patched into a copy of the RTL in the
drawn lane only, fails a run::

   u_lane1 word 7 bit 38 at 1, test=edge_ring:
   BENCH FAIL 321927.3 ns: point row 13 column 128: expected 40fa200000000000 (first 0 valid 10 clipped 0 h0 0fa20 h1 00000 t 00000), got 60fa20dadd8820c0 (first 0 valid 11 clipped 0 h0 0fa20 h1 dadd8 t 820c0)
   u_lane3 word 1 bit 5 at 1, test=edge_ring:
   BENCH FAIL 321961.8 ns: point row 13 column 384: expected 40fa200000000000 (first 0 valid 10 clipped 0 h0 0fa20 h1 00000 t 00000), got 60fa20000000a00d (first 0 valid 11 clipped 0 h0 0fa20 h1 00000 t 0a00d)
   u_lane3 divide_tag[0], test=capture_tags:
   BENCH FAIL 35073.3 ns: irq raised in a run that expects no status event
   BENCH FAIL 90919.9 ns: only 0 words left the result port, so few rounds were judged
   BENCH FAIL 90943.3 ns: STATUS reads 00000004, TAG_ERR set with the divider bypassed

.. list-table::
   :header-rows: 1

   * - ``signoff run signoff/hsd.toml``, ``-j 3``
     - before (``929ec82``)
     - with the seam testbench
   * - all (bar 26 of 30)
     - 27 caught, 2 equivalent
     - 30 caught, 2 equivalent
   * - control (bar 14 of 20)
     - 20 caught, 2 equivalent
     - 20 caught, 2 equivalent
   * - items in ``coverage/uncovered.txt``
     - 7
     - 1 (the ``TAG_ERR`` event)
   * - bench, coverage, mutants
     - 234 s, 248 s, 830 s
     - 245 s, 276 s, 796 s
   * - whole run
     - 13 min 52 s
     - 13 min 19 s

The lane partition's draw with the seam benches added catches 28 of 30 and
17 of 20, and no mutant of it was first caught by the new runs. Its five
survivors are the ones discussed above for release 1.1 under new numbers:
1 (``done`` stuck at 1 in the found flag), 20 and 108 (``column_zero``
without reset, and inverted while the lane is disabled), 93 (``res_tag``
loaded at every edge) and 110 (``stat_sof`` without reset). With the
mutant in all four lanes the tags still agree in scan capture, so
``test=capture_tags`` does not reach 93 either.

Not run: the lane draw without the seam benches, the seam benches on the
netlists (``gatesim`` takes no extra bench) and under Icarus. The ring
bits of lane 0 feed no result, since lane 0 uses its own stacks at column
0.

Frame fault repair: mutants
---------------------------

``signoff run signoff/hsd.toml --only coverage,mutants -j 3`` on the
repaired RTL (``cc61a13``, with the frame testbench of ``53c1901``) passed
its bars with two survivors::

   note: survivor 20 (all): rtl/hsd_sync.sv:11: u_bridge.u_sync_core_enable.q is never reset
   note: survivor 105 (control): rtl/hsd_config_bridge.sv:304: u_bridge.core_enable_seen stuck at 0 in 'core_enable_seen | core_enable', in the logic of u_bridge.enable_ack

Survivor 105 answers a set of ``ENABLE`` only once the decoder has
started, up to 48 ``clk_core`` cycles later, so a clear just after a set
lets the decoder run briefly. Run ``enable_clear`` of the frame testbench
(``f617b64``) catches it in 20 of its 33 scenarios, and the mutant is kept
as ``tests/faults/enable_answer_late.patch``. Survivor 20 changes no port:
the second stage of the synchronizer still clocks, so it takes the reset
first stage one edge after ``rst_core_n`` falls, and in that edge the
decoder's enable, its stopped count and its answer are held in reset, so
no start can follow.

The lane's draw in the whole sign-off of lane run 16
(``runs/reports/hsd_lane_signoff_run16.txt``) passed with five survivors:
1 (``done`` stuck at 1 in the found flag), 21 (``column_zero`` without
reset), 106 (``column_zero`` inverted at a misplaced start of frame), 108
(``stat_sof`` without reset) and 109 (``res_valid`` without reset). None
changes a port of ``hsd``. ``column_zero`` matters only while a strip
runs, and each strip start sets it. The other three can change a lane
port: ``res_peak_valid[0]`` while ``res_valid`` is low, and ``stat_sof``
and ``res_valid`` in the cycles around a reset, before their next load.
The merge ignores a found flag without a valid result, the sequencer is in
reset with the lanes, and a stale ``res_valid`` after a reset reaches the
FIFO write only while the ``clk_qtr`` copy of the enable is high, which
the reset clears. The lane ports' values there are not specified, so no
test was added for them; they stay listed here.

Frame repair, second pass: mutants
----------------------------------

``signoff run signoff/hsd.toml --only mutants -j 6`` on the RTL of the
second pass (``6c71780``, with ``strip_zero_sof`` and ``enable_quick`` in
the frame testbench) passed its bars, 86.7% over all modules and 90.0% in
control logic by the design's own bench, with two survivors::

   note: survivor 20 (all): rtl/hsd_sync.sv:11: u_bridge.u_sync_core_enable.q is never reset
   note: survivor 102 (control): rtl/hsd_lane_arbiter.sv:81: u_lane3.u_arbiter.cut is never reset

Survivor 20 is the one above. Survivor 102 changes no port: ``cut`` only
turns away starts without ``seq_first``, and the first start of every
frame carries ``seq_first``, which a lane takes whatever ``cut`` holds and
which clears it. A start without ``seq_first`` follows only a start of the
same frame. No test can tell the mutant from the design, so none was
added.

The lane's draw in the whole sign-off of lane run 17
(``runs/reports/hsd_lane_signoff_run17.txt``) passed with 93.3% over all
modules and 85.0% in control logic, and four survivors of the kinds
discussed above: 1 (``done`` stuck at 1 in the found flag), 20
(``column_zero`` without reset), 108 (``column_zero`` inverted while the
lane is disabled) and 110 (``stat_sof`` without reset). ``column_zero`` matters
only while a strip runs, and each strip start sets it; the other two
change a lane port only where its value is not specified, as above.
