# one corner a session, since a timing view written with several corners loaded takes the slow
# clock-to-output at every corner and hides hold misses at the level above
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
set sram_view sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C
set library [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]

read_db $::env(FLOW_DIR)/11_eco.odb
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
read_liberty $::env(KIT_DIR)/lib/$sram_view.lib

# The view is written without the driving cell at the ports, which the level above supplies,
# because the timing model would otherwise count that cell into every arc.
set clock_tree_built 1
set source [open $::env(FUNC_SDC)]
set filtered [open $out/func_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell*" $line]} { puts $filtered $line }
}
close $source
close $filtered
read_sdc $out/func_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_DIR)/11_eco_$corner.spef

write_timing_model -library_name htb_$library $out/htb_$library.lib
report_worst_slack -max
report_worst_slack -min

# layout views once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/htb.lef
    write_verilog $out/htb.v
    write_sdc -no_timestamp $out/htb_func.sdc
}
