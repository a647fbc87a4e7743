Top clock trunks and global route trials
========================================

The top of commit ``2ddf07a`` was taken from its placed database through
the new clock step (``flow/hsd/clock.tcl`` and ``clock_match.tcl``) and
global route in scratch folders, on lane views written after the lane's
clock tree. Three trials decided the floorplan and the clock structure.

Trial 1: trunks and matching
----------------------------

The trunks came out as planned, four repeaters each way and a branch
buffer in each channel, and the tree builder built only below the local
roots and ``hclk``:

.. code-block:: text

   [INFO FLW-0914] clk_core trunk: root at 3788.9 um, 4 repeaters each way, branches at 1658.5 and 5919.2 um
   [INFO CTS-0001] Running TritonCTS with user-specified clock roots: clk_core_local_net clk_half_local_net clk_qtr_local_net hclk.
   [INFO FLW-0921] clk_core: 15 delay buffers, top registers at 4.105 ns, lane registers at 4.120 ns (slow)
   [INFO FLW-0921] clk_half: 22 delay buffers, top registers at 4.343 ns, lane registers at 4.329 ns (slow)
   [INFO FLW-0921] clk_qtr: 20 delay buffers, top registers at 4.346 ns, lane registers at 4.313 ns (slow)

After the tree and repair, setup was +0.97 ns and hold +0.28 ns at the
slow corner on placement parasitics. Global route then failed with 7,989
overflows, all in cells of zero capacity over lane 0:

.. code-block:: text

   Metal2          169409         48420           28.58%             0 /  5 / 4026
   Metal3          299100        108475           36.27%             6 /  0 / 3381
   [ERROR GRT-0116] Global routing finished with congestion.

   net189: u_lane0/edge_in_data[30] u_lane0_190/L_LO
   net227: u_lane0/edge_in_data[7]  u_lane0_228/L_LO

Every overflowing net tied one of lane 0's west edge-link inputs low. The
lane stood flush with the core's west edge, so the tie cells went to the
die corners and their wires had no route along the lane's west side. The
core now has a 30 um channel at each end (``flow/hsd/floorplan.tcl``,
``macros.tcl``), and the TopMetal1 straps repeat every 25.2 um, so that
each channel holds a strap of each supply for its rows. At the old pitch
of 75.6 um the grid builder could not reach the rows of the new west
channel (PDN-0179).

Trial 2: end channels
---------------------

Global route then finished with no overflow (Metal2 22%, Metal3 30%,
TopMetal1 1.7%). Two faults of the clock step showed in its timing:

.. code-block:: text

   0.21    1.34    1.08    1.26 ^ u_clocks.u_gate_core.u_cell/GCLK (sg13g2_slgcp_1)
   0.22    0.12    0.50    1.76 ^ wire7287/X (sg13g2_buf_16)
   [INFO FLW-0921] clk_core: 23 delay buffers, top registers at 5.239 ns, lane registers at 5.196 ns (slow)

   0 |  0 |  0 |  0 |  +0.0% |  -3.612 | -79.069 | u_out.out_valid$_DFFE_PN0P_/D

The scan lockup latches, which sit by the lanes, had stayed on the divider
gate's output, so the gate drove a wire across the die and the lane pins
arrived 1.2 ns later than in trial 1, which put the matched registers over
the 5.1 ns limit. The latches now hang on their lane's ``clk_core`` pin
net. The ``out_clk`` port buffer had also stayed on the gate's output, so
the forwarded clock left about 4.5 ns before the registers behind
``out_valid`` and ``out_data``, and ``out_ready``, timed against
``out_clk``, missed hold by 3.6 ns. ``out_clk`` is now taken from the tree
one level above the ``out_valid`` register.

Trial 3 ran the RTL of commit ``7597bde`` with both fixes through global
route: the matched registers came to 3.7 ns, global route had no overflow,
and setup was +0.11 ns after repair on routing estimates.

First top to GDS
----------------

The top of commit ``8420296`` was routed on the views of the lane build
before the final one (same floorplan and pins) and merged with the final
lane GDS. The trunks and local roots were matched at the slow corner:

.. code-block:: text

   [INFO FLW-0921] clk_core: 20 delay buffers, top registers at 3.715 ns, lane registers at 3.758 ns (slow)
   [INFO FLW-0921] clk_half: 17 delay buffers, top registers at 3.755 ns, lane registers at 3.763 ns (slow)
   [INFO FLW-0921] clk_qtr: 14 delay buffers, top registers at 3.744 ns, lane registers at 3.747 ns (slow)

Detailed route and the ECO stage's new route of the whole top ended with no
violation. The flow's final report then stopped on the power grid:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance FILLER_333_3514/VSS at location (1692.480um, 1266.300um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The rows between the lane halos in each channel are 10 um wide, and the
TopMetal1 straps at a 25.2 um pitch can fall on their edge, where no via
fits (PDN-0110 at 1692.4 um), so those rows have no VSS. The final stage
was rerun with the flow's IR analysis off on the command line, and
``signoff`` judged the grid (``hsd:grid`` in ``signoff/pending``). The
whole sign-off run's results up to its equivalence check are in
``runs/reports/hsd_signoff_run1.txt``: setup +1.126 ns slow and +4.977 ns
fast and hold +0.942 and +0.326 ns in the functional mode, with the misses
listed in ``signoff/pending``.

The own clock check (``make clock-check``) on the final databases:

.. code-block:: text

   CLOCKS FAIL: slow: insertion/spread clk_core 3.663/0.445, clk_half 4.291/0.315, clk_qtr 4.226/1.432, hclk 1.153/0.142 ns,
     crossing skew +0.969 ns from clk_core u_lane3/u_edge.ring[0][62]$_DFFE_PP_/CLK to clk_half u_lane3/u_window.upper_left[62]$_DFFE_PP_/CLK

The insertion delays are within 5.1 ns and 3.0 ns. The ``clk_qtr`` spread
comes from the calibration macros, which the tree builder puts on a
shallower macro tree (2.79 ns against 4.23 ns), and the crossing skew
from the ``clk_half`` trunk arriving later at the lane pins than the
``clk_core`` trunk. Both need the trunks and the macro tree matched in the
clock step; they are the next work.
