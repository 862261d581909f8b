lassign $argv out_dir kit_dir platform_dir sdc file_list threads

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram sky130_sram_1kbyte_1rw1r_32x256_8

set_thread_count $threads

# slow corner, cells first since the first library sets the units
read_liberty $cell_lib
read_liberty $kit_dir/lib/${sram}_TT_1p8V_25C.lib
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit_dir/lef/$sram.lef

# Scan twins come only from the scan step, and enable flops would become the slow sedfxtp there.
set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_*}

# Registers keep their names and values so that the register-by-register checks can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set channel [open $file_list]
set files [split [string trim [read $channel]] \n]
close $channel
read_rtl -top htb {*}$files
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -tries 4 -stages $out_dir/stages
report_results
write_netlist $out_dir/htb.v
stat
