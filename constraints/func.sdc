source /opt/signoff/sdc.tcl

set typical_only [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# core clock
create_clock -name clk -period 9.615 [get_ports clk]
set_clock_uncertainty -setup 0.289 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Scan flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# The core reset comes from its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]
# Macro input pins are held to 0.5 ns by the run-time copy of the macro's view, since
# set_max_transition takes no pin.

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only, so their own delays get twice the cells' derate.
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# buffer manager links
set core [at_mean_arrival clk]
set link_inputs [get_ports {enq_valid enq_data[*] rel_ready deq_ready}]
set link_outputs [get_ports {enq_ready rel_valid rel_handle[*] deq_valid deq_data[*]}]
set_input_delay {*}$core -max 4.3 $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max 4.3 $link_outputs
set_output_delay {*}$core -min 0.0 $link_outputs

# pause from the MACs
set_input_delay {*}$core -max 5.2 [get_ports {pause[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {pause[*]}]

# AHB-Lite slave
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric -max 8.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 8.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# The fabric releases hresetn in step with hclk and the slave takes it unsynchronized,
# so its release is timed as a recovery check with the AHB-Lite budget.
set_input_delay {*}$fabric -max 8.0 [get_ports hresetn]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]

# The core reset is asserted without a clock and released through a two-flop synchronizer,
# so it is bounded by one core period and has no hold check.
set_max_delay 9.615 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Configuration crosses by a four-phase handshake with two-flop synchronizers. Each way is
# bounded by the receiving period so that held data settles before the request shows.
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# scan ports
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4.3 $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set_output_delay {*}$core -max 4.3 $core_ends
set_output_delay {*}$core -min 0.0 $core_ends
set_input_delay {*}$fabric -max 8.0 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 8.0 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[8]}]
