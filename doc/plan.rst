Nisava-HSD specification
========================

Nisava-HSD decodes the chromatic-confocal hyperspectral stream of an area
confocal camera. The 2048 x 1536 sensor carries a 4 x 4 spectral mosaic,
so every 4 x 4 superpixel holds 16 bands, and its four taps each send a
stripe of 512 columns. Each stripe enters a lane, which corrects,
corner-turns, co-registers and peak-fits it. The top merges the four
lanes, maps both peaks of every point to height through a calibration
curve, forms the thickness between them and sends one 64-bit word per
point. The block is built in IHP SG13G2 as four copies of one hardened
lane partition (``hsd_lane``) around a top level (``hsd``), and closes
timing at 116 MHz at the slow corner (1.08 V, 125 C).

The ports, registers and result word are in :doc:`interface`. This page
gives the function bit by bit, the rates, the clocking and the floorplan.

Geometry
--------

Sensor row ``y`` and column ``x`` hold band ``b = 4 * (y mod 4) + (x mod 4)``.
Lane K receives columns ``512 K`` to ``512 K + 511``. Within a lane the plan names
rows by strip ``s = y / 4`` and row in strip ``r = y mod 4``, and columns by
lane column ``c = (x mod 512) / 4`` (0 to 127) and column in superpixel
``j = x mod 4``. The superpixel (s, c) is the 4 x 4 block of strip s and lane
column c. Its stack is its 16 corrected samples, band ``b = 4 r + j`` at
row r and column j.

A frame is ``16 * BLOCKS`` rows, so it always holds a whole number of
4-strip groups. Frames keep to that grain because the corner turn and
the edge link address their ring slot by ``s mod 4`` (see below): with a
frame length that is a multiple of four strips, strip 0 of the next frame
lands in the slot that the current frame left four strips earlier, never
in a slot that is still being read. A misplaced start of frame breaks that
rule, so the lane then ends its strip (see Strip sequencing).

Correction
----------

Each pixel ``p`` (12 bits) of band b in lane K is corrected as

``sample = min(65535, (max(p - DARK[K][b], 0) * GAIN[K][b]) >> 8)``

where the product is taken to its full 28 bits before the shift. GAIN is
unsigned with eight fraction bits, so ``0x0100`` passes the pixel
unchanged and gains up to 255.996 can be set. The 16-bit sample leaves
room for the gain that the dimmest bands of a chromatic-confocal source
need.

Corner turn
-----------

Four samples of one superpixel row make a 64-bit word, sample j in bits
``16 j + 15`` to ``16 j``. The word of row y, lane column c goes to bank
``y mod 4`` at address ``{s mod 4, c}`` (2 + 7 bits). Each bank is a
512 x 64 single-port macro, and bank r holds row r of every strip in a
ring of four strips, so the four banks are exactly full. The stack of
superpixel (s, c) is word ``{s mod 4, c}`` of all four banks and is read in
one ``clk_core`` cycle.

A lane receives one word every four ``clk_core`` cycles and must read two
stacks every 16 cycles (see Rates), so a bank is busy in six of every 16
cycles. The schedule is fixed. ``p`` is the superpixel phase, a 4-bit count
of ``clk_core`` cycles that is 0 in reset and counts from the first edge
after ``rst_core_n`` rises. Every 16-cycle period has four write slots, one
in each quarter, and two read slots whose data is captured in time for a
``clk_half`` edge. The packer's word waits in a one-word buffer for the next
write slot, whatever the phase of the tap's start of frame, so a write
never displaces a read. A word waits at most four cycles, and the next word
comes four cycles after the last at the earliest, so the buffer never
overflows.

The macro's clock-to-output is 6.42 to 6.56 ns at the slow corner (about
6.8 ns with 5% OCV and a real clock slew). A stack is therefore captured in
a 256-bit ``clk_core`` register placed along the banks' pin rows, which
leaves about 1.2 ns. The ``clk_half`` window then loads that register one
``clk_core`` cycle later. Capturing straight into ``clk_half`` flops would
leave 0.58 ns before skew. The capture registers sit on ordinary leaves of
the ``clk_core`` tree beside their bank rather than on a branch of the
bank's own. In the closure build the 256 of them are clocked within
0.185 ns at the slow corner, with each bank's clock inside that range, and
the capture paths keep +0.686 ns of setup slack
(``runs/reports/dr3_capture.txt``), so a separate branch would buy nothing.

Strip sequencing
----------------

A strip is processed from strips s - 1 and s while strip s + 1 is written,
and the fourth ring slot gives one strip of slack. The sequencer in the top
starts each strip in all four lanes together. A lane pulses
``stat_strip_done`` when the last word of a strip is in its bank and its
column-127 word has gone to its east neighbour. Once all four lanes have
written strip s of the frame, the sequencer pulses ``seq_start`` (with
``seq_first`` for strip 0) in the last cycle of a period (``p = 15``), and
every lane starts strip s in the next period. The lanes therefore process
every strip in lockstep and their results change together.

A frame starts when all four taps have shown its start of frame, the last
at most 1,024 cycles after the first. A lane needs 2,048 cycles to write a
strip, so no lane can finish strip 0 of a frame before the frame is
accepted. The bound follows from the ring. While strip s - 1 is processed
(it starts once the latest lane has written it), the earliest lane must not
yet overwrite row 0 of strip s - 2. It begins that strip 4,096 cycles after
it began strip s - 1 plus the latest lane's lag, and it overtakes the read
of lane column c after ``4,096 - lag - 18 - 12 c`` cycles (the read walks
16 cycles per column, the write 4). At c = 127 that leaves about 2,550
cycles of skew, so 1,024 leaves a margin of 2.5 times. Beyond the bound the
frame is dropped in all lanes, ``STATUS.SKEW_ERR`` is set, and the
sequencer waits for the next four starts of frame. The lanes keep writing
their rings meanwhile, which is harmless.

The sequencer counts, for each lane, the strips that it has written and the
sequencer has not yet started. Each strip start takes one from every count.
A frame ends after ``4 * BLOCKS`` strip starts. Frames stream back to back,
so the latest lane's last strip of frame F can be written a few cycles
after that lane has already shown the start of frame F + 1. A frame that is
accepted while the current one still has strips to start is therefore
queued, and follows with no lost period; the counts are cleared only when a
frame starts from idle, which drops whatever a dropped frame left in them.
A lane that is still writing the last strip of the frame before (a dropped
one, or one that a misplaced start of frame ended) reports it a few cycles
after its start of frame for the new one, while strip 0 of the new frame
takes at least 2,048 cycles. After the counts are cleared, a report that
comes within 64 cycles of its lane's start of frame is therefore not
counted.
The sequencer registers the lanes' pulses and decides at ``p = 14``, so a
strip written in the last cycles of a period starts one period later. That
delay is fixed and costs no rate. A misplaced start of frame ends the
active and the queued frame at once and counts as that lane's start of
frame, so it may also open a skew window. Inside an open window it counts
as its lane's start of frame and does not restart the window.

The new frame's strip 0 is written into ring slot 0 of its lane and edge
link, which the strip in progress may still read. That lane therefore ends
its strip at the misplaced start of frame. The sequencer sees the error
one cycle after the lane, so a start that it decided at ``p = 14`` while
the lane's pulse was high still arrives at ``p = 15``, with ``seq_first``
if it starts strip 0. The lane therefore takes no start at the end of the
period in which its misplaced start of frame came, and after that ignores
any strip start without ``seq_first`` until the next frame's strip 0. No
point of the dropped frame is read from rows of the new one. The other
lanes finish the strip from
their own rings. The merge drops the rounds in which some lanes have no
result, so the points of the strip are sent only for the columns read
before the misplaced start of frame.

``CTRL.ENABLE`` low holds the sequencer idle and stops the decoder (see
Bridge). A stopped lane drops the points in its window, search and divider
stages at its next half-phase 0 edge and its result at the next half-phase
7 edge (the half-phase is p / 2, so these are the ``clk_half`` edges that
end p = 1 and p = 15), so a result loaded just before the stop is still read by the merge
for one period. It arrives at the FIFO write, which the ``clk_qtr`` copy of
the enable gates, at most 32 cycles after the stop. The decoder therefore
starts again no earlier than the third ``p = 15`` edge after it stopped (33
to 48 cycles later), and FIFO writes resume at least 41 cycles after the
stop, so no point of the stopped frame is written even when ``ENABLE`` was
low only briefly.

Lane seams
----------

Lane column 0 of lanes 1 to 3 needs the stacks of lane column 127 of the
lane to its west. Each lane sends every corrected word that it writes at
lane column 127 (one word per row, every 512 cycles) over the edge link
with its address ``{s mod 4, r}``. The east neighbour keeps these words in a
16-word ring of flops, as deep as the bank ring. Lane 0 (``edge_west``
low) uses its own stack (s, 0) in place of the missing (s, -1).

Co-registration
---------------

Point (s, c) lies on the corner shared by superpixels (s - 1, c - 1),
(s - 1, c), (s, c - 1) and (s, c). Call their stacks UL, UR, DL and DR. For
strip 0 of a frame, UL and UR are replaced by DL and DR. For lane column 0,
DL and UL come from the edge ring of strip s and s - 1, or from DR and UR
in lane 0.

The sample of band ``b = 4 r + j`` sits at the centre of its pixel, so the
corner lies ``3.5 - r`` pixels above the centre in the lower superpixel row
and ``3.5 - j`` pixels left of it in the right column, of a pitch of four.
The weights of the lower row and the right column are therefore
``wr = 7 - 2 r`` and ``wc = 7 - 2 j`` eighths, and the band value is

``hU = (8 - wc) * UL[b] + wc * UR[b]``

``hD = (8 - wc) * DL[b] + wc * DR[b]``

``v[b] = ((8 - wr) * hU + wr * hD + 32) >> 6``

with every sum taken in full (22 bits before the shift), so ``v[b]`` never
exceeds 65535. A lane has ``INTERPOLATORS`` interpolators (n, 2 to 4), each
working out one band per ``clk_half`` cycle, so the 16 bands of a point take
16 / n cycles.

Peak fit
--------

Band i (1 to 14) is a local maximum when ``v[i] > v[i-1]``,
``v[i] >= v[i+1]`` and ``v[i] >= PEAK_MIN``. Bands 0 and 15 never count,
since a three-point fit needs both neighbours. Of the local maxima, the two
with the largest values are kept, the lower band index winning a tie. They
are then put in order of band index, whichever of them is stronger, so peak
0 is the one at the lower band. Two points whose peaks at bands 5 and 10
trade strength (1,000 and 990, then 990 and 1,000) therefore give the same
two positions in the same order. With one local maximum only peak 0 is
found, and with none neither is.

For a peak at band i, with ``a = v[i-1]``, ``m = v[i]`` and ``e = v[i+1]``,
the fit is the vertex of the parabola through the three points. With
``D = 2 m - a - e`` (at least 1) and ``N = |e - a|`` (at most D), the offset
in 64ths of a band is ``q = floor(32 N / D)`` (0 to 32), and the position is
``64 i + q`` if ``e >= a`` and ``64 i - q`` otherwise. Positions therefore
lie in 33 to 928 and fit 10 bits, which is the calibration address. Each
peak has its own radix-2 divider, which produces the six bits of q in six
``clk_half`` cycles. Both dividers finish within the 16 / n cycles of a
point (8 at n = 2; from n = 3 on a radix-4 divider is needed).

The lane result register holds ``res_valid``, ``res_first`` (point (0, 0)
of the frame), ``res_tag`` (s mod 4), the two found flags and the two
positions, 26 bits. A position that was not found is 0. It loads at the
``clk_half`` edge that ends ``p = 15`` and holds for the whole next
period. ``res_valid`` is high for exactly one period per point.

Merge, calibration and thickness
--------------------------------

The merge runs on ``clk_qtr``, whose edges end ``p = 3, 7, 11, 15``. Lane k
is read in slot k of each round, at the edge that ends ``p = 4 k + 3``, from
the result that all lanes loaded at the end of the previous period. The
path from a lane result register through the lane select into the merge
register is a single ``clk_half`` cycle. A round is written only if all four
results are valid and their tags agree. A round in which some lanes have no
result is dropped, which happens only in a strip that a misplaced start of
frame ended. If the tags of two valid results differ, the round is dropped
and ``STATUS.TAG_ERR`` is set.

Each merged point reads both calibration macros at its two positions, one
macro per peak, so both are read in every ``clk_qtr`` cycle while the
decoder runs. ``HEIGHT0`` and ``HEIGHT1`` are bits 19 to 0 of the words
read, or 0 for a peak that was not found. With both peaks found,

``t = (|HEIGHT1 - HEIGHT0| * INDEX) >> 12``

and ``THICKNESS`` is t, or ``0xFFFFF`` with ``CLIPPED`` set when t does not
fit 20 bits. Otherwise ``THICKNESS`` and ``CLIPPED`` are 0. Since the
heights follow band order and t takes the magnitude, ``THICKNESS`` does not
depend on which peak is the stronger one.

Output
------

The output FIFO holds 16 words of 64 bits. It is written on ``clk_qtr`` and
read on ``clk_half``, two synchronous clocks of one source, so its pointers
cross with single-cycle checks and no synchronizer. The result port is on
``clk_half``, and ``out_clk`` is ``clk_half`` itself, forwarded through a
buffer, so the frame-store controller samples on the edge that launched the
data one cycle earlier.

Points arrive at one per ``clk_qtr`` cycle, which is one per two
``out_clk`` cycles. While ``out_ready`` is low the FIFO gains one word every
two cycles, and while it is high it loses one word every two cycles. A
stall of L cycles therefore needs L / 2 entries and L cycles of ready to
drain. One entry is kept for the output register and one for the
write-to-read latency, which gives the guarantee of 28 cycles (14 entries)
in :doc:`interface`. That is 483 ns, well beyond an SDRAM refresh of the
frame store (precharge, then an auto-refresh of one ``tRC`` of 63 ns; see
*SDRAM Controller Operation Timing*, section "SDRAM initialization module").

Rates
-----

A tap delivers at most one pixel per ``clk_core`` cycle, so a lane receives
one superpixel every 16 cycles and must finish one point every 16
``clk_core`` cycles, which is 8 ``clk_half`` cycles (16 / n with n = 2). The
four lanes then give one point per ``clk_qtr`` cycle.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - points per second
     - 116.0 MHz / 4 = 29.0 M
   * - points per frame
     - 512 x 384 = 196,608
   * - frame rate
     - 147.5 frames/s against the required 147 (0.34% margin)
   * - testbench goal
     - 28,901,376 points/s (512 x 384 x 147)

The margin is 0.34%, so neither a strip boundary nor a frame boundary may
cost a period while the taps stream without gaps. The sequencer starts the
next strip in the period after the last lane's strip is written, and every
stage sustains one point per period.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - what it runs
   * - ``clk_core``
     - 8.62 ns
     - port, south centre
     - taps, correction, packing, bank schedule, banks, stack capture, edge link, sequencer, lane configuration
   * - ``clk_half``
     - 17.24 ns
     - divider, 2:1
     - window, interpolators, peak fit, lane result, FIFO read, result port
   * - ``clk_qtr``
     - 34.48 ns
     - divider, 4:1
     - merge, calibration, thickness, FIFO write
   * - ``hclk``
     - 20.0 ns
     - port, north centre, asynchronous
     - AHB-Lite slave and registers
   * - ``out_clk``
     - 17.24 ns
     - ``clk_half`` forwarded
     - reference of the result stream

The divider ``hsd_clocks`` (instance ``u_clocks``) sits at the south
centre. Its counter is
``p[1:0]``. It drives the enables of three clock gates of one cell type
(``sg13g2_slgcp_1`` behind ``hsd_clock_gate``): ``clk_core``'s is always
open, ``clk_half``'s passes the edges that end odd p and ``clk_qtr``'s the
edges that end ``p[1:0] = 3``. The three roots leave through the same cell,
so they are within a few tens of picoseconds of each other at every corner.
The divided clocks are pulses half a ``clk_core`` period wide (25% and
12.5% duty), defined as generated clocks with ``-edges`` on the gate
outputs. The gates are ``u_clocks.u_gate_core``, ``u_gate_half`` and
``u_gate_qtr``; the phase testbench watches them by these names. With
``test_mode`` high the gates' test enable holds all three open, which
bypasses the divider for scan shift at 25 MHz.

Lane clock window
~~~~~~~~~~~~~~~~~

A lane takes ``clk_core`` and ``clk_half`` at two pins on its south edge
and builds a tree behind each. Paths between the two clocks inside a lane
(the configuration registers into the window, the stack capture into the
interpolators, the lane result back to the edge link) see the difference
of the two arrivals at the lane's pins plus the difference of its own two
trees. Neither level's own run sees both parts: the lane is timed with
ideal pins, and the top treats the lane as a macro. The two levels
therefore share a contract, the lane clock window: at every lane's pins,
``clk_half`` arrives within 0.25 ns of ``clk_core``, before or after, at
the slow and at the fast corner, in both modes.

The 0.25 ns is shared out as follows.

.. list-table::
   :header-rows: 1

   * - part
     - budget
     - what bounds it
   * - the three clock gates of the divider
     - 0.03 ns
     - one cell type, side by side at the south centre
   * - trunk match at the top
     - 0.07 ns
     - half of one buffer step (0.148 ns at the slow corner): the trim on
       the extraction of the routed top moves each lane to within 0.074 ns,
       pin by pin
   * - routing after the trim on the two trunks of one lane
     - 0.08 ns
     - the ECO stage routes the trunks again on their guides; both run
       side by side to the same lane under a spacing rule, so their change
       is largely common (about 0.02 ns in top run 10)
   * - on-chip variation on the unshared trunk
     - 0.07 ns
     - 5% of the 1.3 to 1.4 ns of unshared trunk delay at the slow corner
   * - total
     - 0.25 ns
     -

The lane constraints (``constraints/hsd_lane_func.sdc`` and
``hsd_lane_shift.sdc``) add the window to the inter-clock uncertainty of
both directions, for setup and for hold. A source latency window
(``set_clock_latency -source -early/-late`` on ``clk_half``) was tried and
rejected: with no common-path credit it charged twice the window to every
``clk_half`` to ``clk_half`` path as well. The lane's flow balances its two
trees against each other (``flow/hsd_lane/config.mk``) and repairs setup
and hold across the window. At the top, both trunks are routed under a
spacing rule of their own (``hsd_trunk``, twice the width and spacing on
Metal2 to Metal5), so that no signal runs on the track beside them: in top
run 9, without it, a configuration net beside the ``clk_half`` trunk gave
it 0.1 pF of coupling that no estimate showed. The clock stage
(``flow/hsd/clock_match.tcl``) matches each lane's ``clk_half`` trunk to
its ``clk_core`` trunk at the lane pins on global-route estimates after
the trees are built. After detailed routing, ``flow/hsd/trunk_window.tcl``
measures the window at every lane's pins on the extraction, one corner a
session, and ``flow/hsd/trunk_trim.tcl`` moves each lane more than half a
buffer step from zero by whole steps: delay buffers off the later trunk,
then buffers on the earlier one. The ECO stage measures the window again on
its own extraction. The own clock check (``scripts/clock_check.tcl``)
measures the window at every lane on the final databases of both levels
with extracted parasitics, one corner a session, and fails where a nominal
offset is over 0.18 ns, the window less its OCV share, which flat timing
applies on top. Flat timing of both levels' final netlists judges the
crossings themselves. The figures of the final build are in the README and
in ``runs/closure.rst``.

Clock gating
~~~~~~~~~~~~

From release 1.2 the registers that load rarely take their clock through a
gate of their own. In release 1.1 the lane's flops drew 14.7 mW of its
38.07 mW, nearly all of it at their clock pins, whether or not they loaded
(``runs/recovery.rst``). Every gate is an ``sg13g2_slgcp_1`` behind
``hsd_clock_gate``, the divider's cell type. A gate serves only registers
that are written by the same load, and its enable is the load condition
that the RTL decoded before, so the recirculating multiplexer in front of
each gated register goes. A register whose gate could open for another
register's load would keep its multiplexer; the groups below are chosen so
that none needs to. If several registers shared one gate, each write would
load all of them with the one value on their D pins: sixteen dark
coefficients written one after the other would all end up holding the
last.

.. list-table:: Gate groups of a lane
   :header-rows: 1

   * - group
     - clock
     - gates
     - flops a gate
     - enable
   * - each dark coefficient
     - ``clk_core``
     - 16
     - 12
     - bus register valid and address ``b``
   * - each gain coefficient
     - ``clk_core``
     - 16
     - 16
     - bus register valid and address ``16 + b``
   * - each edge-ring word
     - ``clk_core``
     - 16
     - 64
     - link register valid and word address ``w``
   * - each window stack
     - ``clk_half``
     - 4
     - 256
     - the upper or lower load strobe, registered a cycle ahead
   * - each bank's capture registers
     - ``clk_core``
     - 4
     - 64
     - the bank was accessed at the previous edge (a register of the bank
       enable)

.. list-table:: Gate groups of the top
   :header-rows: 1

   * - group
     - clock
     - gates
     - flops a gate
     - enable
   * - each output FIFO entry
     - ``clk_qtr``
     - 16
     - 64
     - a word is written, the FIFO is not full and the write pointer
       selects the entry
   * - each AHB register (``CTRL``, ``IRQ_MASK``, ``FRAME``, ``INDEX``,
       ``PEAK_MIN``)
     - ``hclk``
     - 5
     - 2 to 16
     - the registered write of the data phase to that address
   * - the bridge's hold registers
     - ``hclk``
     - 1
     - 44
     - a coefficient or calibration transfer starts
   * - the bridge's read data
     - ``hclk``
     - 1
     - 32
     - a calibration read completes
   * - the bridge's frame settings
     - ``clk_core``
     - 1
     - 23
     - the synchronized enable rises
   * - the bridge's configuration word
     - ``clk_core``
     - 1
     - 21
     - a coefficient request is taken
   * - the bridge's index copy
     - ``clk_qtr``
     - 1
     - 16
     - the decoder's enable reaches ``clk_qtr``
   * - the bridge's calibration access and its read data
     - ``clk_qtr``
     - 2
     - 44 and 32
     - a calibration access is served, its data captured

The AHB slave serves only word writes (``doc/interface.rst``), so a
register has no byte lanes and one gate. ``STATUS`` stays ungated: it
takes events in any cycle and is cleared by a write of ones. So do the
address-phase registers, whose load is decoded straight from the bus
ports, and the pointers, states and handshake flags, which load in almost
every cycle or are only a few bits wide.

A lane has 56 gates over 2,752 of its 3,643 flops, and the top 28 over
1,281 of its 1,360 flops in the FIFO, the AHB slave and the bridge. The capture registers
used to load in every cycle. A bank's output changes only at the edge of an
access, so loading them only in the cycle after one keeps exactly the
values that the window reads. The edge ring has no pointers or tags of its
own: each word comes with its address on the link, and the link's port
registers, like the configuration bus registers, load in every cycle and
are not gated.

Every enable is a register or a small decode of registers of the gate's
own clock. It must settle before the rising edge at the gate's clock pin,
which comes earlier than at the gated registers by the delay of the
gate's subtree, so a decode that would be long is registered a cycle
ahead, as the window's load strobes are. The gates' test enable is
``scan_enable``, so every gate is open while the chains shift, and the
enable logic is exercised in capture. The divider's three gates keep
``test_mode`` as their bypass.

The gate takes the place of the branch buffer that would feed its group.
The placer puts it at the centre of its group, since it drives nothing
else, and the tree builder treats its clock pin as one sink of the parent
tree and builds a subtree below it. The gate's delay is therefore a line
of its own in the insertion budget (Timing below), and the lane's two
trees are balanced through the gates, so that the lane clock window at the
pins holds for gated and ungated registers alike.

Resets
------

``rst_n`` may fall and rise at any time. It passes through a two-stage
synchronizer on ``clk_core`` for both edges, whose output is
``rst_core_n``, so the ``clk_core`` domain enters and leaves reset just
after a ``clk_core`` edge. The divider's phase ``p`` is cleared with it,
which closes both divided gates while ``clk_core`` is high and their latches
are shut. An asynchronous clear of ``p`` could move a gate enable inside its
latch's setup window and send a runt pulse on ``clk_half``, ``out_clk`` and
``clk_qtr``. ``rst_half_n`` and ``rst_qtr_n`` are cleared by ``clk_core``
registers one edge later, when no divided edge can follow, so the result
port and the calibration macros see their last pulse whole and no pin of
theirs moves near an edge. The decoder therefore runs on for two
``clk_core`` edges after ``rst_n`` falls (three when the first stage
resolves late), and the divided domains enter reset one edge after that.
``clk_core`` must run while ``rst_n`` is low.

``p`` counts from the edge after ``rst_core_n`` rises. ``rst_half_n`` and
``rst_qtr_n`` are released by those ``clk_core`` registers at the edges that
end ``p = 2`` and ``p = 6`` of the first period (the third and seventh edges
after ``rst_core_n`` rises). The divided clock does not tick on those edges,
so each release path has a full ``clk_core`` cycle to its first active
edge. Counted from the ``clk_core`` edge after ``rst_n`` rises as edge 1,
the first ``clk_half`` edge is edge 4, the first ``clk_qtr`` edge edge 6,
and the domains are active from edges 3, 6 and 10.

With ``test_mode`` high every generated reset is taken from ``rst_n``
directly, so a pattern shifted through the synchronizer never resets the
design. The lanes receive ``rst_core_n`` and ``rst_half_n`` from the top as
timed inputs and hold no synchronizer, so all four leave reset together.

``hresetn`` resets the AHB slave and its registers asynchronously, as AMBA
has it. ``rst_n`` is also synchronized on ``hclk``, so the bridge knows the
state of the decoder, and ``hresetn`` is
synchronized on ``clk_core`` and ``clk_qtr``. All three synchronizers take
both edges. Both ends of every handshake between ``hclk`` and the ratio
clocks are reset by either reset, each at its own clock edges. Otherwise
``hresetn`` could clear some bits of the configuration bus just before a
``clk_core`` edge at which a lane takes a coefficient write, and store a
wrong value in a running lane. In the same way it could move the
calibration macros' pins just before a ``clk_qtr`` edge, and ``rst_n``
could change the inputs of the AHB state register between ``hclk`` edges
and split its state. The ``clk_qtr`` copy of ``hresetn`` is cleared with the
``clk_qtr`` domain, since ``clk_qtr`` stops while ``rst_n`` is low, so the
``clk_qtr`` end of the bridge leaves reset two ``clk_qtr`` edges after its
domain. The hclk end marks its far side as unavailable from the assertion of
either reset until the far side's own release has come back through a
synchronizer, and an access in that time gets an ERROR response.

The minimum reset length of 110 ns covers the slowest synchronizer. The
``clk_qtr`` end of the bridge enters reset at the third ``clk_qtr`` edge
after ``hresetn`` falls when the first stage of its synchronizer resolves
late, up to 3 x 34.48 = 103.4 ns later, and it must do so before the
``hclk`` end leaves reset. 110 ns also covers five ``hclk`` and twelve
``clk_core`` periods. Every domain is then held in reset for at least one of
its own cycles, and its flops clear at once. ``hclk`` and ``clk_core`` must
run during a reset.

Bridge
------

``hsd_config_bridge`` carries each coefficient write to the ``clk_core``
side and each calibration access to the ``clk_qtr`` side with a four-phase
request and acknowledge. The address and data are held in ``hclk`` registers
while the request is high, so the far side samples them only after its
synchronized request, which makes them qualified by that synchronizer. Read
data comes back the same way. Status events (skew, misplaced start of
frame, tag and FIFO overflow) cross to ``hclk`` as toggles through
two-stage synchronizers and set their sticky bits there. ``CTRL.ENABLE``
crosses as ``run_go`` through a two-stage synchronizer into ``clk_core``,
where a register forms the decoder's enable. It falls at the next edge and rises at a
``p = 15`` edge, no earlier than the third after it last fell (see Strip
sequencing). ``clk_qtr`` takes that register at its next edge, a crossing
between synchronous clocks with a single-cycle check, so both sides stop and
start in a fixed order. ``FRAME``, ``PEAK_MIN`` and ``INDEX`` are taken at
the ``CTRL`` write that sets ``ENABLE``, into ``hclk`` run copies that the
decoder copies when its enable rises. The run copies have a four-phase
handshake of their own: ``run_enable`` is its request, and its answer, the
decoder's synchronized ``run_enable`` or its running state, comes back
through a synchronizer. The decoder starts only while it sees both
``run_go`` and ``run_enable`` high. The run copies load only while the
request and the answer are both low, and ``run_go`` and ``run_enable``
rise at that edge, so the decoder's copy is qualified by the synchronizer
and never meets a change. ``run_go`` falls at the write that clears
``ENABLE``, so the stop follows the clear by the interface's edges however
the ``CTRL`` writes are spaced. ``run_enable`` falls after a clear once the
answer to its rise is back. If ``ENABLE`` is set again before the answer
has fallen, the settings wait in a staging copy and load, with ``run_go``
rising, once it has. That takes up to about 30 ``clk_core`` cycles after a
clear (two round trips of four ``clk_core`` and four ``hclk`` cycles), and
the next start comes no earlier than the third ``p = 15`` edge after the
stop, up to 52 cycles after the clear. A
calibration access is served only while the ``clk_qtr`` copy is low.

Floorplan
---------

The outline is a strip between the sensor receiver (south) and the
frame-store controller (north), with the lanes in a row and the top's logic
and macros in the centre. From west to east it holds a 30 um channel,
lane 0, a channel, lane 1, the centre, lane 2, a channel, lane 3 and a
last channel. The channels at the two ends hold the tie cells and wires of
the outer lanes' unused edge-link inputs, whose pins face the die edge.

A lane's 2 x 2 array of banks fixes its width. A 512 x 64 macro is
784.48 x 191.34 um, so two side by side with halos come to about 1,630 um.
The lanes' utilization of 53% then fixes their height. With about
400,000 um\ :sup:`2` of standard cells and four macros of
150,102 um\ :sup:`2`, a lane core is about 1,630 x 1,160 um and the die
about 7.5 x 1.3 mm, nearer 5.8:1 than 5:1. A 5:1 strip of that width would
need the lanes at 44.5%, so 53% governs. The outline comes nearer 5:1 if the
lanes need more cells. The figures are updated from each synthesis in
``runs/``.

The banks sit at the lane's north and south edges, the south pair flipped
(MX) so that every bank faces its pins, which all lie on Metal2 along one
long edge, towards a central logic band of about 1,600 x 750 um. Data flows
north through that band: input and correction at the south, the bank
schedule in the middle, the stack capture registers along each bank's pin
row, and the interpolators and peak fit to the north. The tap, clock,
reset, configuration, sequencing and scan pins sit at the middle of the
lane's south edge, in the gap between the south banks, and the result and
status pins at the middle of its north edge. The edge link leaves the east
edge and enters the west edge within the logic band.

A south band of about 40 um under the lanes carries the clock trunks,
resets, configuration bus and scan wiring, and a north band of about 80 um
above them carries the lane results and status to the centre. Lanes route
Metal1 to Metal5 and own TopMetal1 for their grid, so the top crosses a lane
only north to south on TopMetal1, and all east-west wiring uses the bands.
In the centre, the divider, reset release and scan ports sit at the south,
the two calibration macros in the middle with their pins facing north, and
the merge, calibration pipeline, thickness, FIFO, result port and AHB slave
against the north edge.

Power. The block has VDD and VSS only (the macros' VDDARRAY joins VDD). A
lane has Metal5 stripes across the banks' Metal4 supply pins and TopMetal1
straps, which are its supply pins. The top has TopMetal2 straps for chip
power joined to the lanes' TopMetal1 pins, and its own grid in the centre
and the bands. Static drop adds across the levels, so the 3% limit is
shared as 2.0% inside a lane and 1.0% in the top.

Clock distribution. ``clk_core`` and ``clk_half`` leave the divider as a
balanced H along the south band, with branch points in the channels between
lanes 0 and 1 and between lanes 2 and 3, so that the four lanes' clock
ports see the same delay. Each trunk is a chain of ``sg13g2_buf_16``
repeaters about 450 um apart, with the root buffer midway between the two
branch points and the same number of repeaters on every path
(``flow/hsd/clock.tcl``). Both trunks route under a spacing rule, and are
trimmed at each lane on the extraction of the routed top (Clocking, Lane
clock window). The top's own registers of each ratio clock hang
on a local root beside the divider, and the tree builder builds only below
the local roots and ``hclk``. After the tree, buffers go in ahead of each
local root until the mean arrival of the top's registers reaches the mean
arrival of the lanes' registers, which is the arrival at the lane pin plus
the lane's mean register latency from its slow view
(``flow/hsd/clock_match.tcl``). ``clk_qtr`` is matched to the lanes'
``clk_half`` registers, since lane results cross from ``clk_half`` into the
merge, and by the midpoint of its top sinks rather than their mean: the
output FIFO's 16 gated entries hold most of its registers, each entry's
gate takes its enable from the ``clk_half`` read pointer and ``clk_half``
registers read the entry, so the gate's clock pin and the entry registers
both end crossings, a subtree delay apart, and the midpoint puts the two
ends on either side of the ``clk_half`` registers. The entries spread over
about 1.5 mm along the result ports, so after the tree each entry's
subtree is built again by location, two levels of ``sg13g2_buf_16`` over
groups of eight registers, in place of the tree builder's eight levels.
Global-route estimates read this tree about 0.4 ns slower than its
extraction, so the trunk trim measures the midpoint again on the
extraction of the routed top and moves ``clk_qtr``'s local root by whole
buffers (``flow/hsd/trunk_trim.tcl``). The calibration macros hang beside
the nearest leaf of ``clk_qtr`` that drives registers and no gate. The scan lockup latches hang on their lane's ``clk_core`` pin net,
and ``out_clk`` is taken from the tree one level above the ``out_valid``
register, so that the result port's clock leaves with about the latency of
the registers that launch and capture there.

The budget from the ``clk_core`` pin to a lane register is about 0.6 ns
for the root and gate, 1.6 ns for the trunk and 2.4 ns inside the lane,
4.6 ns against the limit of 5.1 ns. Inside the lane, a gated register's
2.4 ns is shared as follows (slow corner, placement estimates of lane
run 11's tree).

.. list-table::
   :header-rows: 1

   * - part
     - budget
     - lane run 11
   * - lane pin to the gate's clock pin (balance buffers, tree levels)
     - 1.3 ns
     - 0.9 to 1.1 ns
   * - the gate, ``sg13g2_slgcp_1`` at its subtree's root
     - 0.2 ns
     - 0.17 to 0.19 ns
   * - the gate's subtree, four to six levels of ``sg13g2_buf_8``
     - 0.9 ns
     - 0.5 to 0.9 ns
   * - total
     - 2.4 ns
     - 1.7 to 2.2 ns

An ungated register spends the gate's line in the tree's extra level, and
the gate balance of the tree stage (``flow/common/post_cts.tcl``) delays
a gated group that arrives early. ``hclk`` stays in the centre, within
3.0 ns. The figures reached are in ``runs/``.

Timing
------

Setup uncertainty is 3% of each period and hold uncertainty 50 ps, with 5%
OCV, at the slow and fast corners in both modes. Skew stays within 0.7 ns
in each domain and between the ratio clocks at both ends of every crossing.
Crossings between ``clk_core``, ``clk_half`` and ``clk_qtr`` keep their
single-cycle checks with no multicycle or false path. At coincident edges,
hold on core-to-half and half-to-quarter paths fights setup on the way
back, so the trees are balanced to keep a crossing's skew well inside
0.7 ns where a path has little slack. Crossings with ``hclk`` go through
synchronizers and handshakes behind wrappers and are bounded by
``set_max_delay`` of one ``clk_core`` period (8.62 ns).

Two paths are fixed at one cycle: the bank schedule, from its registered
request to the enables and addresses of four macros spread over 1.6 mm, in
one ``clk_core`` cycle (the macros need up to 0.97 ns of setup on ``A_MEN``
and ``A_WEN``, and up to 1.2 ns of hold on data and mask at the slow
corner); and each lane's result register into the merge register through
the lane select, in one ``clk_half`` cycle.

.. list-table:: Port budgets (functional mode)
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``tapK_*``
     - ``clk_core``
     - input 3.5 ns (40%)
   * - ``out_data``, ``out_valid``, ``out_ready``
     - ``out_clk``
     - output and input 7.8 ns (45%), against the ``out_clk`` pin
   * - AHB-Lite
     - ``hclk``
     - input and output 10 ns (50%)

Port budgets count from the mean register clock arrival, except the result
stream, which counts from ``out_clk`` at its pin.

Test
----

Every flop is a mux-D scan flop. Chains are stitched by location within one
clock tree, with a lockup latch where a chain changes tree, and no chain
ends on a synchronizer's first stage. The scan ports are declared in the
RTL of both levels.

Size
----

The planned size is the one measured at the RTL freeze, 22,386 cells per
lane at ``INTERPOLATORS = 2`` (the low end of the accepted range of 2 to 4)
and 10,088 for the top's own logic, both at synthesis. The requirements'
first estimate was 18,000 and 12,000, and about 84,000 cells for the whole
block as placed. No logic was added or removed to meet either figure.

The synthesis counts are the flow's own, from the netlists that lane
run 9 and top run 10 read (RTL ``7597bde``). The placed counts are read
from the final DEF of the same runs, the build of release 1.1 (flow of
``636286d``).
Both leave out the macros and, in the top, the four lanes. The flow places
no tap cells.

.. list-table:: Measured size in standard cells
   :header-rows: 1

   * - level
     - planned, at synthesis
     - synthesis (registers)
     - placed
     - antenna diodes
     - fill cells
   * - ``hsd_lane``
     - 22,386
     - 22,386 (3,639)
     - 30,608
     - 185
     - 76,121
   * - ``hsd``, own logic
     - 10,088
     - 10,088 (1,634)
     - 16,123
     - 289
     - 107,250
   * - block, four lanes and the top
     - 99,632
     - 99,632 (16,190)
     - 138,555
     - 1,029
     - 411,734

The block therefore holds about 139,000 cells and 18 macros as placed,
against the estimate of 84,000. Of the difference, 15,632 cells are
already there at synthesis and 38,923 come with the flow, from placement
to the ECO stage.

By module
~~~~~~~~~

The flow flattens the design before mapping, so the RTL of
``7597bde`` was synthesized once more with the hierarchy kept
(``SYNTH_HIERARCHICAL=1``, the flow's settings otherwise) to count cells per
module. Mapped one module
at a time, the modules come to 24,857 cells in the lane and 11,422 in the
top, 11% and 13% more than the flat synthesis, because no logic is shared
or simplified across module boundaries. The split shows where the cells
are, and the flat figures above remain the size.

.. list-table:: Cells per module, synthesized with the hierarchy kept
   :header-rows: 1

   * - module
     - instances
     - cells
     - registers
   * - ``hsd_lane_edge``
     - 1
     - 6,146
     - 1,093
   * - ``hsd_lane_interp``
     - 2
     - 4,731
     - 146
   * - ``hsd_lane_window``
     - 1
     - 4,455
     - 1,033
   * - ``hsd_lane_config``
     - 1
     - 2,757
     - 486
   * - ``hsd_lane_peak``
     - 1
     - 1,944
     - 154
   * - ``hsd_lane_divider``
     - 2
     - 1,682
     - 94
   * - ``hsd_lane_correct``
     - 1
     - 1,674
     - 88
   * - ``hsd_lane_pack``, ``hsd_lane_arbiter``, ``hsd_lane_input``,
       ``hsd_lane_capture``, ``hsd_lane_result``
     - 1 each
     - 386, 343, 275, 257, 190
     - 125, 65, 65, 256, 34
   * - ``hsd_sram_512x64`` and ``hsd_lane`` itself
     - 4 and 1
     - 12 and 5
     - 0
   * - ``hsd_out_fifo``
     - 1
     - 6,490
     - 1,035
   * - ``hsd_thickness``
     - 1
     - 2,548
     - 65
   * - ``hsd_config_bridge``
     - 1
     - 919
     - 260
   * - ``hsd_ahb``, ``hsd_sequencer``, ``hsd_out``, ``hsd_calib``,
       ``hsd_merge``, ``hsd_clocks``
     - 1 each
     - 427, 337, 284, 195, 162, 52
     - 65, 55, 65, 48, 27, 14
   * - ``hsd`` itself
     - 1
     - 8
     - 0

Against the requirements' 18,000, the lane's excess lies in its storage.
The edge ring, which the review added for the lane seams (DR7), holds
1,093 registers in 6,146 cells, and the window's four stack registers hold
1,033 in 4,455 cells, so these two modules carry 43% of the lane's
module-level count. The two interpolators of ``INTERPOLATORS = 2`` come to
4,731. The top stays under its estimate, and more than half of it is the
output FIFO (16 words of 64 bits and the read multiplexer).

Synthesis to placement
~~~~~~~~~~~~~~~~~~~~~~

The flow removes the synthesis buffers before placement and adds cells of
its own. The kinds are told apart by the instance names that the flow
gives them, and the scan enable fan-out by tracing ``scan_enable``.

.. list-table:: Cells added and removed by the flow (lane run 9, top run 10)
   :header-rows: 1

   * - kind
     - ``hsd_lane``
     - ``hsd``
   * - synthesis buffers removed
     - -1,839
     - -802
   * - tie cells
     - +3,706
     - +1,484
   * - buffers of electrical and timing repair
     - +2,537
     - +1,516
   * - clock tree
     - +1,237
     - +799
   * - scan enable fan-out
     - +594
     - +270
   * - spare cells
     - +594
     - +288
   * - hold delay cells
     - +1,147
     - +2,252
   * - port buffers
     - +241
     - +227
   * - scan lockup latch
     - +1
     - 0
   * - other
     - +4
     - +1
   * - total
     - +8,222
     - +6,035

Tie cells are the largest item in the lane. A register without reset is
mapped to the kit's flop with reset, its reset pin tied high, and in
release 1.1 the flow gave every tied pin its own tie cell. From release 1.2
a tie serves at most eight pins within 32 um (``flow/common/ties.tcl``,
``runs/flow_cells.rst``). In release 1.1's lane, 2,878 tie cells sit on
such reset pins (1,092 in the edge link, 1,024 in the window and 256 in the
stack capture) and 828 on the banks' BIST, bit-mask and delay pins. In the
top, 1,184 sit on reset pins, 1,024 of them on the FIFO storage. Hold delay
cells are the largest item in the top, which repairs hold to a margin of
0.2 ns before routing against 0.05 ns in the lane (``HOLD_SLACK_MARGIN``).
Of its 2,252, 876 feed the output FIFO's registers, 662 the result port
registers and 220 the calibration macros. In the lane, 934 of its 1,147
sit in front of the bank inputs, where they go in after the clock tree and
before the first route (see ``runs/closure.rst``).

``scripts/size_report.py`` prints these figures from the flow's reports and
the final databases in ``build/``, and the per-module split from a stat
report of a synthesis with the hierarchy kept. It lists every file that it
reads with its checksum.

RTL freeze
----------

The RTL is frozen at commit ``7597bde``, after the changes for DR10 to DR12.
A later change to ``rtl/`` needs a reason from a report, a review or a
failing test, stated in its commit and recorded in ``runs/``.
