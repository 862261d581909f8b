# the 200 worst endpoints of func at one corner, timed on sign-off's parasitics, each with the
# cells and nets of its worst path
set corner $::env(CORNER)
set library [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
set spef $::env(SPEF)

read_db $::env(FLOW_DIR)/11_eco.odb
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
read_liberty $::env(KIT_DIR)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# parasitics before the constraints, as the worst-path script reads them
read_spef $spef
set clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set check [dict get {slow max fast min} $corner]
set rows {}
foreach path [find_timing_paths -path_delay $check -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set points [get_property $path points]
    set cells {}
    set nets {}
    foreach point $points {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} { lappend cells [get_full_name $cell] }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { lappend nets [get_full_name $net] }
    }
    lappend rows [list [get_property $path slack] [get_full_name [get_property [lindex $points 0] pin]] \
        [get_full_name [get_property $path endpoint]] [lsort -unique $cells] [lsort -unique $nets]]
}
if {[llength $rows] < 20} { error "only [llength $rows] paths found" }
set channel [open $::env(OUT) w]
foreach row [lrange [lsort -real -index 0 $rows] 0 199] {
    lassign $row slack from to cells nets
    puts $channel [format "%.4f\t%s\t%s\t%s\t%s" $slack $from $to [join $cells " "] [join $nets " "]]
}
close $channel
