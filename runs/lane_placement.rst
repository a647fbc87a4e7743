Placement of both levels
========================

The first placed lane (run lane-1) came out at 55.3% utilization, against
the target of 53%. The floorplan script sizes the lane core from the
synthesized netlist, and it had assumed 5% growth from synthesis to
placement. The real growth was 18% (444,185 um\ :sup:`2` placed against
374,447 estimated). Most of it is the 3,073 tie cells that hold ``RESET_B``
high on flops without a reset (7.3 um\ :sup:`2` each), with the repair
buffers and spares. The factor is now 1.18, and the next run placed at
53.0%.

The worst setup paths of lane-1 were a clk_core to clk_half crossing from
``u_config.peak_min`` through the peak search (38 levels, +1.19 ns), the
edge link input into the ring (+0.47 ns) and the stack capture (+0.58 ns).
The first two were RTL: the threshold is now taken into a clk_half
register first, and the edge link is registered at the lane pins. In
lane-3 (commit ``2ddf07a``) they are off the critical list.

.. code-block:: text

   hsd_lane at placement, corner slow, SDC hsd_lane_func.sdc
   die 1638.72 x 1228.50 um, core 1629.12 x 1220.94 um
   cell area 449485 um2, macro area 600410 um2, utilization 52.8%
   ==== clk_core -> clk_core      0.898   slack (MET)
   ==== clk_core -> clk_half      1.574   slack (MET)
   ==== clk_half -> clk_half      5.335   slack (MET)
   ==== stack capture             0.898   slack (MET)
   ==== bank schedule             6.647   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - lane-1
     - lane-3
   * - utilization
     - 55.3% (first sizing), then 53.0%
     - 52.8%
   * - worst setup, clk_core
     - +0.58 (stack capture)
     - +0.90 (stack capture)
   * - worst setup, core to half
     - +1.19 (peak threshold)
     - +1.57
   * - edge link input
     - +0.47
     - registered

The stack capture keeps the plan's margin of about 1.2 ns less the wire
from each bank's pins to its capture flops: the placer puts those flops
along the pin rows (see the lane picture). The hold misses at the banks'
address and data pins (-0.36 ns) are expected with ideal clocks and are
for hold repair after the clock tree.

The two paths fixed at one cycle, from the placed reports of commit
``2ddf07a``:

.. code-block:: text

   Startpoint: u_arbiter.enable_q[2]$_DFF_PN0_         (clk_core)
   Endpoint: g_bank[2].u_bank.u_macro                  6.647   slack (MET)

   Startpoint: u_lane0                                  (clk_half)
   Endpoint: u_merge.point_peak1[9]$_DFF_PN0_          (clk_qtr)
                                                      8.631   slack (MET)

The top (run top-1) meets setup on every clock pair at placement, worst
+2.24 ns from clk_core into clk_half. The path from a lane result register
through the lane select into the merge register has +8.5 ns of its one
clk_half cycle. Its only hold miss is -0.23 ns at the calibration macros'
data pins. These top figures rest on the lane's Liberty views written after
a lane clock tree with placement parasitics, so they are estimates.

Not run: clock trees with their repair, routing, parasitic extraction.
