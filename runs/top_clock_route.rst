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

Trial 3 runs the RTL of commit ``7597bde`` with both fixes, on the lane
views of the first routed lane; its figures are in the run table.
