Scan chains
===========

The chains are stitched after global placement by
``flow/common/scan_stitch.tcl`` and shifted by ``scripts/scan_check.sh``
on netlists written from the placed databases of commit ``2ddf07a``
(Icarus, cell models from the typical Liberty, 40 ns shift clock,
``test_mode``, ``scan_enable``, ``rst_n`` and ``hresetn`` high).

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - result
   * - hsd_lane
     - 0 and 1 on clk_core (1,036 and 1,035 flops in the first stitch),
       2 and 3 on clk_half (723 and 722)
     - ``SCAN PASS: 4 chains, 1164 shifts at 40 ns``
   * - hsd
     - 0 to 3 through lane k's four chains and one lockup latch (3,639
       flops each), 4 to 7 the top's clk_core, clk_half, clk_qtr and hclk
       flops (124, 70, 1,275 and 165)
     - ``SCAN PASS: 8 chains, 3767 shifts at 40 ns``

With one chain bypassed by ``tests/faults/scan_broken_chain.tcl`` the check
fails (``chain 3: 722 flops, 443 bits out after 722 shifts, 216 wrong``,
then ``SCAN FAIL``). The bench also flags any change of the lanes'
``rst_core_n`` and ``rst_half_n`` during shift, which is the failure of
review item DR4; no such change was seen. The top run takes about ten
minutes in Icarus, so it is not in CI.

The first top check reported every chain as broken. The stitch was right:
the floorplan checker followed only SCD pins and the last buffer on a net,
so it stopped at the lanes' scan ports and walked off along functional
buffers. It now follows every load through buffers, lanes and latches.

Not run yet: the shift on routed netlists, and shift-mode timing of the
lockup latches.
