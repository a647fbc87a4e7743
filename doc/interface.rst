Interface
=========

This page gives what is seen at the ports and in the registers of ``hsd``
and of its lane partition ``hsd_lane``. The behaviour behind it (formats,
the arithmetic of each step and the rates) is in :doc:`plan`. Every number
that the testbench needs is given here or there once.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 12 60

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - 116 MHz master clock, the tap rate
   * - ``rst_n``
     - in
     - async
     - decoder reset, active low, may change at any time
   * - ``tapK_data[11:0]``
     - in
     - clk_core
     - pixel of tap K (K = 0 to 3), unsigned
   * - ``tapK_valid``
     - in
     - clk_core
     - ``tapK_data`` holds a pixel in this cycle
   * - ``tapK_sof``
     - in
     - clk_core
     - this pixel is the first of a frame (read only with ``tapK_valid``)
   * - ``hclk``
     - in
     -
     - 50 MHz AHB-Lite clock, asynchronous to ``clk_core``
   * - ``hresetn``
     - in
     - async
     - AHB reset, active low, may change at any time
   * - ``hsel``, ``haddr[12:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - hclk
     - level interrupt, high while ``STATUS[3:0] & IRQ_MASK[3:0]`` is not zero
   * - ``out_clk``
     - out
     -
     - ``clk_half`` forwarded, 58 MHz, high for half a ``clk_core`` period
   * - ``out_data[63:0]``
     - out
     - out_clk
     - result word
   * - ``out_valid``
     - out
     - out_clk
     - ``out_data`` holds a result
   * - ``out_ready``
     - in
     - out_clk
     - the frame-store controller takes the word at this ``out_clk`` edge
   * - ``test_mode``
     - in
     - static
     - scan test: opens every clock gate (divider bypass) and bypasses the generated resets to ``rst_n``
   * - ``scan_enable``
     - in
     - static
     - scan shift
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - clk_core, hclk
     - scan chains; ``scan_out`` is tied low in the RTL and driven by the chains after scan insertion

All functional inputs are sampled on the rising edge of their clock.
``test_mode`` and ``scan_enable`` must be low in functional operation.

Tap stream
----------

Each tap carries 512 columns of every sensor row: tap K carries columns
512K to 512K + 511. A row arrives column by column, and rows follow each
other in order. The stream cannot stall. ``tapK_valid`` may drop between
pixels, so gaps of any length are allowed, but the throughput of
:doc:`plan` is met only while all four taps send a pixel in every cycle.

A frame is ``16 * FRAME.BLOCKS`` rows. Its first pixel (row 0, column 0)
carries ``tapK_sof``. A tap's frame ends with the last pixel of its last
row, and pixels that arrive outside a frame without ``tapK_sof`` are
ignored. A start of frame that arrives while the tap's frame is still in
progress is misplaced: the lane sets ``STATUS.SOF_ERR``, drops the frame in
progress and starts a new frame with that pixel as row 0, column 0.

The four taps carry one frame timing. Each pixel of a frame arrives on the
four taps within 1,024 cycles of each other. The decoder starts a frame once all
four taps have shown its start of frame, provided that the last of the
four arrives at most 1,024 ``clk_core`` cycles after the first (a skew of
exactly 1,024 cycles is accepted). If the fourth start of frame has not
arrived by then, the frame is dropped in all lanes: no point of it is sent,
``STATUS.SKEW_ERR`` is set, and the decoder waits for the next set of four.
A start of frame that arrives after such a time-out opens a new window of
1,024 cycles of its own.

A misplaced start of frame also ends the frame in progress in the other
lanes: no strip of that frame is started after it, so the rest of that
frame is not sent. A strip that had already started is ended in the lane of
the misplaced start of frame, and its points are sent only for the columns
that had been read by then. Every point that is sent belongs to its own
frame.

Pixels are taken only while the decoder runs (see Enable). When
``CTRL.ENABLE`` is cleared, the lanes drop the frame in progress and wait
for a start of frame after it is set again.

Result stream
-------------

``out_data``, ``out_valid`` and ``out_ready`` are timed against the rising
edge of ``out_clk``. A word is transferred at an ``out_clk`` rising edge where
``out_valid`` and ``out_ready`` are both high. ``out_valid`` never drops,
and ``out_data`` never changes, while a word waits for ``out_ready``.

The result word:

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - meaning
   * - 63
     - ``FIRST``
     - the first point of a frame (point row 0, point column 0)
   * - 62
     - ``PEAK0_VALID``
     - the peak at the lower band was found
   * - 61
     - ``PEAK1_VALID``
     - the peak at the upper band was found
   * - 60
     - ``CLIPPED``
     - ``THICKNESS`` was limited to its largest value
   * - 59:40
     - ``HEIGHT0``
     - calibration word ``[19:0]`` at the position of the peak at the lower band; 0 if not found
   * - 39:20
     - ``HEIGHT1``
     - calibration word ``[19:0]`` at the position of the peak at the upper band; 0 if not found
   * - 19:0
     - ``THICKNESS``
     - ``|HEIGHT1 - HEIGHT0|`` times ``INDEX``; 0 unless both peaks were found

The two peaks are given in band order whichever of them is stronger, so
``HEIGHT0`` always belongs to the peak at the lower band, and ``THICKNESS``
does not depend on which peak is the stronger one.

A frame of ``R = 4 * S`` superpixel rows (S strips) gives S point rows of
512 points, and every point is sent. Within a point row the order is lane 0
to lane 3 at each lane column c (0 to 127), so point columns come as c,
128 + c, 256 + c, 384 + c, then c + 1. Point rows follow in order, and
frames follow each other with no gap.

Stall guarantee. With the taps streaming without gaps, the result stream
delivers one word every two ``out_clk`` cycles on average. ``out_ready`` may
be low for up to 28 consecutive ``out_clk`` cycles, provided that it has then
been high for at least as many cycles as it was low before it drops again.
No word is lost under that rule. If the 16-entry output FIFO is full when a
point is written, the point is dropped and ``STATUS.FIFO_OVF`` is set. The
words already in the FIFO and the output register are sent intact, so a
stall of L cycles beyond the guarantee drops one run of about L / 2 - 16
points.

AHB-Lite slave
--------------

The slave follows AMBA 3 AHB-Lite. A transfer starts when ``hsel``,
``htrans[1]`` and ``hready`` are high. Only 32-bit transfers
(``hsize = 3'b010``) are supported, and any other size gets an ERROR
response. ``hburst`` and ``hprot`` are not decoded: every beat of a burst is
handled as a single transfer. ``haddr[1:0]`` is ignored.

Registers in the ``hclk`` domain answer with no wait state. Accesses to the
lane coefficients and to the calibration table cross to another clock and
insert wait states until the far side has taken the write or returned the
data: 4 to 7 wait states for a coefficient write and 10 to 17 for a
calibration access. An ERROR response takes the usual
two cycles. Unmapped addresses read as zero, and writes to them are ignored.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 12 48

   * - address
     - name
     - access
     - reset
     - contents
   * - ``0x000``
     - ``ID``
     - R
     - ``0x48534401``
     - block identifier
   * - ``0x004``
     - ``CTRL``
     - RW
     - 0
     - ``[0] ENABLE``: the decoder runs; ``[1] CAL_SEL``: calibration reads return macro 1 instead of macro 0
   * - ``0x008``
     - ``STATUS``
     - R, W1C
     - 0
     - ``[0] SKEW_ERR``, ``[1] SOF_ERR``, ``[2] TAG_ERR``, ``[3] FIFO_OVF`` (sticky, write 1 to clear); ``[8] DECODER_RESET`` (read only). ``TAG_ERR`` is a guard: the lanes run in lockstep, so no input sequence sets it.
   * - ``0x00C``
     - ``IRQ_MASK``
     - RW
     - 0
     - ``[3:0]``: a set bit lets the matching ``STATUS`` bit raise ``irq``
   * - ``0x010``
     - ``FRAME``
     - RW
     - 96
     - ``[6:0] BLOCKS``: rows per frame divided by 16, 1 to 96
   * - ``0x014``
     - ``INDEX``
     - RW
     - ``0x1000``
     - ``[15:0]``: index factor, unsigned, 12 fraction bits (``0x1000`` is 1.0)
   * - ``0x018``
     - ``PEAK_MIN``
     - RW
     - 0
     - ``[15:0]``: smallest band value that counts as a peak
   * - ``0x100 + 0x80 K + 4 B``
     - ``DARK[K][B]``
     - W
     - 0
     - ``[11:0]``: dark level of band B (0 to 15) in lane K (0 to 3)
   * - ``0x140 + 0x80 K + 4 B``
     - ``GAIN[K][B]``
     - W
     - ``0x0100``
     - ``[15:0]``: gain of band B in lane K, unsigned, 8 fraction bits
   * - ``0x1000 + 4 A``
     - ``CAL[A]``
     - RW
     - none
     - calibration word A (0 to 1023), all 32 bits stored and read back; ``[19:0]`` is the height

Fields that are not listed read as zero. ``DARK`` and ``GAIN`` read as
zero. Their reset values are those of ``rst_n``, since they are held in the
lanes.

``STATUS.DECODER_RESET`` is set while the ``clk_core`` or ``clk_qtr`` end
of the bridge is in reset, as seen in the ``hclk`` domain. It is set from
the second ``hclk`` edge after ``rst_n`` falls (the third when the
synchronizer's first stage resolves late) until both ends have left reset
and the ``hclk`` domain has seen it, and also while ``hresetn`` holds the far
ends of the bridge in reset. After ``hresetn`` rises the bit reads 1 until
two (three) ``hclk`` edges after the third (fourth) ``clk_qtr`` edge. The ``clk_qtr`` end first runs at the 18th
``clk_core`` edge after ``rst_n`` rises, two ``clk_qtr`` edges after its
domain, so the bit stays set at least until one ``hclk`` period after that
edge.

Enable. The decoder follows ``CTRL.ENABLE`` through a synchronizer into
``clk_core``. It stops at the third ``clk_core`` edge after ``ENABLE`` is
cleared (the fourth when the synchronizer resolves late). The output
FIFO takes no point after the next ``clk_qtr`` edge. Points that have not
reached the FIFO by then are dropped, and the words in it are sent. The
decoder starts at the first edge that ends ``p = 15`` once it sees
``ENABLE`` set, but no earlier than the third such edge after it stopped,
so that every point of the stopped frame has left the lanes and the merge.
A start of frame is therefore always taken when it arrives at least 20
``clk_core`` cycles after ``ENABLE`` is set and at least 53 cycles after it
was last cleared.

Configuration taken at enable. ``FRAME``, ``PEAK_MIN`` and ``INDEX`` are
taken at the ``CTRL`` write that sets ``ENABLE``. Writing them while
``ENABLE`` is set has no effect until the next enable. ``BLOCKS`` values of 0 or above
96 are not supported.

Lane coefficients. A write to ``DARK`` or ``GAIN`` is passed to the lane in
the ``clk_core`` domain and applies from the next pixel that the lane
corrects. The write completes on the bus once the lane has taken it. The
coefficients can be written while the decoder runs, and a frame that is
streaming then uses the old values up to that pixel and the new ones after
it. While ``clk_core`` is stopped with ``rst_n`` high, a ``DARK``, ``GAIN``
or ``CAL`` access waits until it runs again.

Calibration table. Writes to ``CAL[A]`` go to both macros, so that both
hold the same curve. Reads return macro 0, or macro 1 while ``CTRL.CAL_SEL``
is set. The table is reached only while the decoder is stopped. The
``clk_qtr`` side serves a request only once it has seen the decoder stop,
so an access just after clearing ``ENABLE`` waits for it. A point of the
stopped frame may still be on its way to the FIFO when the access takes
both macros. It then reads the access's address, but it is dropped with the
rest of the frame. The macros are not reset, and their contents survive
every reset.

Access outcomes
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ``DARK``, ``GAIN`` while ``STATUS.DECODER_RESET`` is set
     - ERROR, nothing is written
   * - ``CAL`` while ``ENABLE`` is set or ``STATUS.DECODER_RESET`` is set
     - ERROR, nothing is written, a read returns 0
   * - any access with ``hsize`` other than word
     - ERROR, nothing is written
   * - ``rst_n`` asserted while a ``DARK``, ``GAIN`` or ``CAL`` transfer waits
     - ERROR, or OKAY if the far side had already taken it and the transfer ends within three ``hclk`` edges of the assertion; the write either happened once or did not happen
   * - ``hresetn`` asserted while such a transfer waits
     - the bus is reset; the write either happened once or did not happen
   * - a ``STATUS`` event in the cycle where software clears that bit
     - the bit stays set
   * - ``CTRL.ENABLE`` cleared while a frame streams
     - points that have not reached the output FIFO when the decoder stops are dropped; the FIFO drains
   * - ``CAL`` while points of the stopped frame are on their way to the FIFO
     - the access is served as usual; a point that meets it at the macros is dropped
   * - ``CTRL.ENABLE`` set again soon after it was cleared, with or without a ``CAL`` access between
     - the decoder starts no earlier than the third ``p = 15`` edge after it stopped; no point of the stopped frame is sent
   * - a bank write and a stack read (inside a lane)
     - never meet: each has its own fixed slot

Resets
------

``rst_n`` and ``hresetn`` may fall at any time, and ``rst_n`` may also rise
at any time. Every domain takes them through a synchronizer and enters and
leaves reset at its own clock edges, except the AHB slave, its registers and
the ``hclk`` end of the bridge, which ``hresetn`` clears at once. As AMBA has
it for the bus reset, ``hresetn`` rises just after an ``hclk`` edge, released
by the system's reset controller; those registers then leave reset at the
next ``hclk`` edge. Each reset must be held low for at least 110 ns, and ``clk_core`` and
``hclk`` must run meanwhile.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - reset
     - what it does alone
   * - ``rst_n``
     - Resets the divider, the sequencer, all four lanes (their coefficients
       to dark 0 and gain 1.0), the merge, the calibration pipeline, the FIFO
       and the result port. The ``clk_core`` domain enters reset at the
       second ``clk_core`` edge after ``rst_n`` falls (the third when the
       synchronizer resolves late), and the ``clk_half`` and ``clk_qtr``
       domains one edge later. Until then the decoder runs as usual, so
       ``out_clk`` can rise at the first two (three) edges and words can be
       transferred there. ``out_clk`` does not rise again while ``rst_n`` is
       low, and ``out_valid`` is low from the reset of the ``clk_half``
       domain. In the ``hclk`` domain ``rst_n`` clears ``CTRL.ENABLE`` and
       the far ends of the bridge and sets ``STATUS.DECODER_RESET``, from
       the second (third) ``hclk`` edge; the other registers keep their
       values.
   * - ``hresetn``
     - Resets the AHB slave and all registers at once (``CTRL.ENABLE`` is
       cleared, so the decoder stops as described under Enable), and both
       ends of every bridge handshake, the ``clk_core`` and ``clk_qtr`` ends
       at the second (third) edge of their own clocks. The lane coefficients
       and the calibration table keep their values, and a write that has
       reached the far end is either completed there or has no effect. The
       divider keeps running.

After ``rst_n`` rises, ``out_clk`` has its first rising edge at the fourth
``clk_core`` rising edge, and then at every second edge. ``clk_qtr`` rises
first at the sixth ``clk_core`` edge and then at every fourth, so that each
``clk_qtr`` edge falls on an ``out_clk`` edge. The ``clk_core`` domain leaves
reset at the second edge, the ``clk_half`` domain at the fifth and the
``clk_qtr`` domain at the ninth, so their first active edges are the third,
the sixth and the tenth.

An access to ``DARK``, ``GAIN`` or ``CAL`` in the first ``hclk`` cycle after
``STATUS.DECODER_RESET`` reads 0 completes normally. Software should wait for
that bit to read 0 after ``rst_n`` and before enabling the decoder, and
should write ``DARK`` and ``GAIN`` again after ``rst_n``. ``PEAK_MIN``,
``FRAME`` and ``INDEX`` survive ``rst_n`` and are copied again at the next
enable.

Lane partition ports
--------------------

``hsd_lane`` is instantiated four times as ``u_lane0`` to ``u_lane3``, west
to east, with no parameter override. All its inputs are timed; it holds no
reset synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 30 6 12 52

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``, ``clk_half``
     - in
     -
     - lane clocks from the divider
   * - ``rst_core_n``, ``rst_half_n``
     - in
     - clk_core
     - domain resets from the top, released in a fixed phase
   * - ``test_mode``, ``scan_enable``
     - in
     - static
     - scan test; ``test_mode`` also holds the banks disabled
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - clk_core, clk_half
     - scan chains, ``scan_out`` tied low in the RTL
   * - ``tap_data[11:0]``, ``tap_valid``, ``tap_sof``
     - in
     - clk_core
     - this lane's tap
   * - ``cfg_enable``
     - in
     - clk_core
     - the decoder runs: ``CTRL.ENABLE`` synchronized, rising only at ``p = 15`` (see Enable)
   * - ``cfg_blocks[6:0]``, ``cfg_peak_min[15:0]``
     - in
     - clk_core
     - ``FRAME.BLOCKS`` and ``PEAK_MIN`` as taken at enable
   * - ``cfg_valid``, ``cfg_addr[4:0]``, ``cfg_data[15:0]``
     - in
     - clk_core
     - coefficient write: address 0 to 15 is ``DARK[B]``, 16 to 31 ``GAIN[B]``
   * - ``seq_start``, ``seq_first``
     - in
     - clk_core
     - start the next strip; with ``seq_first``, strip 0 of the frame. The top's sequencer gives it only at ``p = 15``, after this lane's ``stat_strip_done`` for the strip and within 1,056 cycles of it. A misplaced start of frame ends the strip in progress. The lane takes no start at the end of the period (``p = 0`` to ``15``) in which its misplaced start of frame came, with or without ``seq_first``, and after that only a start with ``seq_first``.
   * - ``stat_sof``, ``stat_strip_done``, ``stat_sof_err``
     - out
     - clk_core
     - one-cycle pulses: frame start taken, strip written, misplaced start of frame
   * - ``edge_west``
     - in
     - static
     - a west neighbour exists (tied 0 at ``u_lane0``)
   * - ``edge_in_valid``, ``edge_in_addr[3:0]``, ``edge_in_data[63:0]``
     - in
     - clk_core
     - column-127 word of the west neighbour, at ``{strip mod 4, row mod 4}``
   * - ``edge_out_valid``, ``edge_out_addr[3:0]``, ``edge_out_data[63:0]``
     - out
     - clk_core
     - this lane's column-127 words, to the east neighbour
   * - ``res_valid``, ``res_first``, ``res_tag[1:0]``
     - out
     - clk_half
     - lane result: a point, the first of a frame, strip number mod 4
   * - ``res_peak_valid[1:0]``, ``res_peak0[9:0]``, ``res_peak1[9:0]``
     - out
     - clk_half
     - lane result: the two peak positions, lower first; bit k marks ``res_peakk`` as found
