read_db $::env(FLOW_DIR)/$previous.odb

# corners
# The macros have a typical view only, which serves both corners under the constraints' derates.
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_view sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C
read_liberty $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty $::env(KIT_DIR)/lib/$sram_view.lib

# modes
# After the tree the constraints are read with clock_tree_built set, so that port budgets count
# from the mean clock arrival of the built tree.
if {![info exists clock_tree_built]} { set clock_tree_built 0 }
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty [list sky130_fd_sc_hd__ss_100C_1v60 ${sram_view}_lib]
    define_scene ${mode}_fast -mode $mode -liberty [list sky130_fd_sc_hd__ff_n40C_1v95 ${sram_view}_lib]
    if {$clock_tree_built} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}
set_mode func

source $::env(PLATFORM_DIR)/setRC.tcl
source flow/wire_rc.tcl
set block [ord::get_db_block]

proc report_scenes {} {
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        puts [format "%s: setup %.3f ns, hold %.3f ns" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Repair leaves nets under case analysis alone, and scan_en is held in both modes, so its buffer
# tree is repaired with the case analysis lifted. Sign-off holds the slew of those nets too. No
# report of the flow sees them, so they keep a margin of 10%.
proc repair_scan_enable {} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    repair_design -slew_margin 10 -cap_margin 10
    set_mode shift
    set_case_analysis 1 [get_ports scan_en]
    set_mode func
    set_case_analysis 0 [get_ports scan_en]
}

# one line of figures at the end of a stage, for the table of stages in the run records
proc report_stage {estimate} {
    set cells 0
    set area 0.0
    set dbu [$::block getDbUnitsPerMicron]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match *tapvpwrvgnd* [$master getName]]} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set failing [llength [find_timing_paths -path_delay max -scene func_slow -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]]
    set line [format "stage %s (%s): setup WNS %.3f ns, TNS %.3f ns, %d failing endpoints; hold WNS %.3f ns; %d cells, %.0f um2" \
        [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : $::previous}] $estimate [worst_slack -max -scene func_slow] [total_negative_slack -max -scene func_slow] \
        $failing [worst_slack -min -scene func_fast] $cells $area]
    puts $line
    file mkdir $::env(FLOW_DIR)/reports
    set channel [open $::env(FLOW_DIR)/reports/[lindex $line 1].stage [expr {[info exists ::stage_reported] ? "a" : "w"}]]
    set ::stage_reported 1
    puts $channel $line
    close $channel
}
