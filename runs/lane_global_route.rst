Lane clock tree and global route trial
======================================

To judge the lane before writing its clock and routing scripts, the placed
lane of commit ``52d3e0c`` went through the stock clock tree (clusters of
8, buffers every 100 um) and global route in a scratch folder, with the
flow's timing repair at both steps.

Global routing found no overflow, with Metal2 and Metal3 at 44% and Metal4
and Metal5 under 12%:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          123205         54576           44.30%             0 /  0 /  0
   Metal3          214796         95551           44.48%             0 /  0 /  0
   Metal4          303150         36022           11.88%             0 /  0 /  0
   Metal5          363865         29779            8.18%             0 /  0 /  0

Setup did not close: repair after global route started at -1.32 ns and
stopped at -0.65 ns, with the worst endpoints in ``u_peak.second``. The
worst paths all started at lane inputs with half the period outside:

.. code-block:: text

   Startpoint: cfg_peak_min[0] (input port clocked by clk_core)
   Endpoint: u_peak.second[5]$_DFFE_PN0P_ (clocked by clk_half)
   Startpoint: cfg_addr[3] (input port clocked by clk_core)
   Endpoint: u_config.gain_table[230]$_DFFE_PN0P_      -0.39   slack (VIOLATED)

The configuration inputs fed the gain table decode and the peak search
straight from the pins, and the hold buffers that the input's minimum delay
called for sat on the same paths. The configuration bus and threshold are
now registered at the lane pins (commit after ``52d3e0c``), which takes
these paths off the lane's budget. The trial was not rerun: its database
was a scratch copy, and the next route is the flow's own.

Second trial: hold repair before the constraints follow the tree
----------------------------------------------------------------

The lane of commit ``2ddf07a`` went through the same stock steps with a
hold margin of 0.05 ns. The clock tree put 8 to 9 buffers on every clock
path. Global route found no overflow before repair (Metal2 44.7%, Metal3
43.1%), but the repair that followed worked for over ten minutes on the
lane's inputs and then stopped global routing:

.. code-block:: text

   1150 |  1 |  7 |  0 |  +0.8% |  -0.463 |  -8.994 | u_config.write_data[10]$_DFF_PN0_/D
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The endpoints were the first flops behind the lane pins (``u_edge``,
``u_input``, ``u_config``). The port delays come from ``at_mean_arrival``,
which is the clock itself before the tree and the mean register arrival
after it. The stock step kept the SDC as read before the tree, so every
input looked about 2 ns early for hold against the tree's insertion delay,
and the repair piled delay cells on the pin side until the routing
filled. The fix is the one the flow still lacks: after the tree, set
``clock_tree_built`` and read the SDC again before any repair
(``SKIP_CTS_REPAIR_TIMING = 1`` with the project's own post-tree step). The trial was
stopped there.

Third trial: clock tree, global and detailed route
--------------------------------------------------

With the constraints read again after the tree (the settings that commit
``482e46e`` puts in the flow), the placed lane of commit ``2ddf07a`` went
through the clock tree, global route and the stock detailed route in a
scratch folder at six threads. Repair after the tree added 85 hold buffers,
all at the banks' address and data pins. Repair after global route
started at -0.058 ns (hold at a bank's ``A_DIN``) and ended with three
buffers. Global route: no overflow (Metal2 45.1%, Metal3 43.5%).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1591806 um.
   5_2_route                       1186           2210 f3ec32189cac33478c28

On the routed database, with parasitics estimated from the routing
guides at the slow corner only (no extraction, no fast corner):

.. code-block:: text

   worst slack max 0.55
   worst slack min 0.03
   tns max 0.00

Detailed route took 20 minutes and 2.2 GB. Not run: fill, antenna repair
in the flow's own stage, extraction, the fast corner, GDS, and any
sign-off check. The database is a scratch copy; the flow's own routing
stage is the next step.

The same steps now stand in the Makefile as ``make lane-route``. Run from
a fresh synthesis at eight threads, it wrote a routed database whose hash
equals the trial's (``5_2_route  985 s  2468 MB  f3ec32189cac33478c28``),
with no router violation.
