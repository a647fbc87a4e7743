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
