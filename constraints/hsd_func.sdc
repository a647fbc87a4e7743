# hsd, functional mode

source /opt/signoff/sdc.tcl

# Ratio clocks
# clk_half and clk_qtr are clk_core pulses passed by the divider's gates, one edge in two and one in four. Their gate
# outputs carry them, so each crossing between the three keeps its single-cycle check.
create_clock -name clk_core -period 8.620 -waveform {0 4.310} [get_ports clk_core]
create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_clocks.u_gate_half.u_cell/GCLK]
create_generated_clock -name clk_qtr -source [get_ports clk_core] -edges {1 2 9} \
  [get_pins u_clocks.u_gate_qtr.u_cell/GCLK]
set_clock_uncertainty -setup 0.2586 [get_clocks clk_core]
set_clock_uncertainty -setup 0.5172 [get_clocks clk_half]
set_clock_uncertainty -setup 1.0344 [get_clocks clk_qtr]

# Result stream clock
# out_clk is clk_half forwarded through a buffer, so the frame-store controller's window counts from it at the pin.
create_generated_clock -name out_clk -source [get_pins u_clocks.u_gate_half.u_cell/GCLK] -master_clock clk_half \
  -divide_by 1 [get_ports out_clk]
set_clock_uncertainty -setup 0.5172 [get_clocks out_clk]

# Bus clock
create_clock -name hclk -period 20.000 [get_ports hclk]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]

set_clock_uncertainty -hold 0.050 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Taps
set outside [at_mean_arrival clk_core]
set taps [get_ports tap*]
set_input_delay {*}$outside -max 3.500 $taps
set_input_delay {*}$outside -min 0.000 $taps

# Scan ports on clk_core
# Chains 0 to 3 start on clk_core in the lanes and end on their clk_half chains, and the top's own chains 4 to 6 run on
# clk_core.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -max 3.448 $core_scan_inputs
set_input_delay {*}$outside -min 0.000 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -max 3.448 $core_scan_outputs
set_output_delay {*}$outside -min 0.000 $core_scan_outputs

# Scan outputs of the lane chains
set outside [at_mean_arrival clk_half]
set half_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$outside -max 6.896 $half_scan_outputs
set_output_delay {*}$outside -min 0.000 $half_scan_outputs

# Result stream, against out_clk at its pin
set results [get_ports {out_data* out_valid}]
set_output_delay -clock out_clk -max 7.800 $results
set_output_delay -clock out_clk -min 0.000 $results
set_input_delay -clock out_clk -max 7.800 [get_ports out_ready]
set_input_delay -clock out_clk -min 0.000 [get_ports out_ready]

# AHB-Lite and the hclk scan chain
set outside [at_mean_arrival hclk]
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_input_delay {*}$outside -max 10.000 $bus_inputs
set_input_delay {*}$outside -min 0.000 $bus_inputs
set bus_outputs [get_ports {hrdata* hreadyout hresp irq}]
set_output_delay {*}$outside -max 10.000 $bus_outputs
set_output_delay {*}$outside -min 0.000 $bus_outputs
set_input_delay {*}$outside -max 8.000 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.000 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 8.000 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.000 [get_ports {scan_out[7]}]

# Asynchronous and static inputs
# rst_n and hresetn enter every domain through synchronizers, on both edges, and test_mode and scan_enable do not
# change while the block runs. Each is bounded to one clk_core period and its hold check is dropped. The zero input delays
# only give the ports a clock, so that the endpoints they alone reach count as constrained.
set_input_delay -clock clk_core 0.000 [get_ports {rst_n test_mode scan_enable}]
set_input_delay -clock hclk 0.000 [get_ports hresetn]
set_max_delay 8.620 -ignore_clock_latency -from [get_ports {rst_n hresetn test_mode scan_enable}]
set_false_path -hold -from [get_ports {rst_n hresetn test_mode scan_enable}]

# Bus crossings
# Every path between hclk and the ratio clocks enters a two-stage synchronizer, or is held by a four-phase handshake whose
# request or acknowledge passes one. Each is bounded to one clk_core period, and its hold check is dropped.
set_max_delay 8.620 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks {clk_core clk_qtr}]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {clk_core clk_qtr}]
set_max_delay 8.620 -ignore_clock_latency -from [get_clocks {clk_core clk_qtr}] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks {clk_core clk_qtr}] -to [get_clocks hclk]
