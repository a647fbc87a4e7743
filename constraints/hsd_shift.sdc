# hsd, scan shift

source /opt/signoff/sdc.tcl

# Clocks
# With test_mode high the divider's gates stay open, so clk_core reaches every ratio-clock register and out_clk.
create_clock -name clk_core -period 40.000 -waveform {0 20.000} [get_ports clk_core]
create_generated_clock -name out_clk -source [get_ports clk_core] -divide_by 1 [get_ports out_clk]
create_clock -name hclk -period 40.000 -waveform {0 20.000} [get_ports hclk]
set_clock_uncertainty -setup 1.200 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Scan shift setting
# Shift runs with test_mode and scan_enable high, which bypasses the divider and the generated resets.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# clk_core ports
set outside [at_mean_arrival clk_core]
set core_inputs [get_ports {tap* out_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -max 16.000 $core_inputs
set_input_delay {*}$outside -min 0.000 $core_inputs
set core_outputs [get_ports {out_data* out_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -max 16.000 $core_outputs
set_output_delay {*}$outside -min 0.000 $core_outputs

# hclk ports
set outside [at_mean_arrival hclk]
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready scan_in[7]}]
set_input_delay {*}$outside -max 16.000 $bus_inputs
set_input_delay {*}$outside -min 0.000 $bus_inputs
set bus_outputs [get_ports {hrdata* hreadyout hresp irq scan_out[7]}]
set_output_delay {*}$outside -max 16.000 $bus_outputs
set_output_delay {*}$outside -min 0.000 $bus_outputs

# Asynchronous inputs
# rst_n and hresetn are asserted asynchronously. Each is bounded to one functional clk_core period and its hold check is
# dropped. The zero input delays only give the ports a clock.
set_input_delay -clock clk_core 0.000 [get_ports rst_n]
set_input_delay -clock hclk 0.000 [get_ports hresetn]
set_max_delay 8.620 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Bus crossings
# hclk and clk_core come from separate tester channels. Paths between them pass synchronizers or handshakes as in the
# functional mode, and are bounded alike.
set_max_delay 8.620 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 8.620 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
