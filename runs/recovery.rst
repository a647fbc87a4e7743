Power and area recovery (release 1.2)
=====================================

Release 1.1 as measured
-----------------------

We read the power of release 1.1 from ``power/instances.tsv`` of the whole
sign-off runs of lane run 9 and top run 10 (typical corner, the bench's
sustained workload over 615,893 ns), and split it by the instance names
and cell types of the final netlists. The lane draws 38.07 mW and the top's
own logic 10.28 mW, so the block draws 4 x 38.07 + 10.28 = 162.5 mW.

.. list-table:: Lane run 9, 38.07 mW
   :header-rows: 1

   * - class
     - cells
     - mW
   * - clock tree buffers (``clkbuf*``, all ``sg13g2_buf_16``)
     - 853
     - 17.23
   * - dummy loads of the tree (``clkload*``)
     - 373
     - 1.03
   * - scan flops and the lockup latch
     - 3,706
     - 14.72
   * - banks
     - 4
     - 3.00
   * - other logic
     - 22,085
     - 2.09
   * - tie cells
     - 3,772
     - 0.00

.. list-table:: Lane registers by unit
   :header-rows: 1

   * - unit
     - flops
     - mW
     - loads
   * - ``u_edge``
     - 1,093
     - 5.49
     - a ring word every few hundred ``clk_core`` cycles
   * - ``u_config``
     - 486
     - 2.44
     - between frames only
   * - ``u_window``
     - 1,033
     - 2.40
     - each stack pair once in eight ``clk_half`` cycles of a strip
   * - ``u_capture``
     - 256
     - 1.18
     - every ``clk_core`` cycle, though a bank is accessed in at most three of 16
   * - ``u_pack``
     - 125
     - 0.59
     - one word in four samples
   * - all others
     - 713
     - 2.62
     - mostly every cycle

Almost all of the flops' power is internal power at the clock pin. It does
not depend on how often a register loads, since a flop with an enable
recirculates its output through the enable logic and sees every edge. The
four units that load rarely hold 2,868 of the 3,706 flops and 11.5 mW.

The tree is the larger share. Every one of its 853 buffers is an
``sg13g2_buf_16``, because the flow gives the tree builder no buffer list
and it takes the strongest buffer for every level, the leaves included. A
leaf drives at most eight flops (about 15 fF with its wire), which a much
smaller buffer drives within the slew limit. The tree's input capacitance
and internal power both scale with the buffer size, so the choice of
buffer costs more than the number of buffers.

.. list-table:: Top run 10, own logic 10.28 mW
   :header-rows: 1

   * - class
     - cells
     - mW
   * - clock tree (``clkbuf*``, trunk and match buffers)
     - 595
     - 5.19
   * - dummy loads (``clkload*``)
     - 203
     - 0.17
   * - scan flops (``u_out_fifo`` 1,035 of them, 1.14 mW)
     - 1,634
     - 2.60
   * - calibration macros
     - 2
     - 1.50
   * - other logic and the divider's gates
     - 12,464
     - 0.82

Cells that the flow adds
------------------------

A lane has 3,772 tie cells (3,138 ``sg13g2_tiehi`` and 634
``sg13g2_tielo``), one per tied pin, and the top 1,520. The other big
groups of added cells are the repair buffers and the hold delay cells
(2,106 ``sg13g2_dlygate4sd3_1`` in the top alone). The block placed 138,555
standard cells against 99,632 at synthesis.

What we change
--------------

Clock gates on the four rarely loaded lane units and on the top's FIFO
entries, AHB registers and bridge hold registers remove the clock power of
those flops and of the tree below each gate, and the enable logic in front
of every gated flop. A buffer list for the tree builder removes most of the
rest of the tree's power. Shared tie cells and the causes of the hold and
repair cells are in :doc:`flow_cells`.
