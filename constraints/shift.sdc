source /opt/signoff/sdc.tcl

set typical_only [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# shift clocks
# The tester drives both clock pins at 25 MHz while the chains shift.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# The scan enable selects the chain inputs of every scan flop.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the core reset straight from its pin.
set_case_analysis 1 [get_ports test_mode]
# The tester holds the core reset inactive while the chains shift, or it would clear them.
set_case_analysis 1 [get_ports rst_n]
# The fabric reset is held inactive for the same reason.
set_case_analysis 1 [get_ports hresetn]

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

# scan chains
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 8.0 $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set_output_delay {*}$core -max 8.0 $core_ends
set_output_delay {*}$core -min 0.0 $core_ends
set_input_delay {*}$fabric -max 8.0 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 8.0 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[8]}]

# buffer manager links and pause
set link_inputs [get_ports {enq_valid enq_data[*] rel_ready deq_ready pause[*]}]
set link_outputs [get_ports {enq_ready rel_valid rel_handle[*] deq_valid deq_data[*]}]
set_input_delay {*}$core -max 8.0 $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max 8.0 $link_outputs
set_output_delay {*}$core -min 0.0 $link_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric -max 8.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 8.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Functional paths between the domains still exist in this mode. They are bounded as in the
# functional mode, by one core period, and have no hold check.
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
