# the worst paths of one mode, corner and check of Release 1.3's layout, on sign-off's
# parasitics: the 200 worst endpoints with the worst path of each, and the 200 worst paths with
# any number to an endpoint, each with its slack and the nets it crosses
set library [dict get {ss_100C_1v60 ss_100C_1v60 ff_n40C_1v95 ff_n40C_1v95} $::env(CORNER)]
set check $::env(CHECK)

read_db $::env(START_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
read_liberty $::env(KIT_DIR)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
# parasitics before the constraints too, as the worst-path script of the ECO reads them
read_spef $::env(SPEF)
set clock_tree_built 1
read_sdc [dict get {func constraints/func.sdc shift constraints/shift.sdc} $::env(MODE)]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set channel [open $::env(OUT) w]
foreach {kind per_endpoint} {endpoints 1 paths 200} {
    set paths [find_timing_paths -path_delay $check -group_path_count 200 -endpoint_path_count $per_endpoint -sort_by_slack]
    if {[llength $paths] < 200} { error "only [llength $paths] $kind paths found" }
    foreach path [lrange $paths 0 199] {
        set nets {}
        foreach point [get_property $path points] {
            set net [get_nets -quiet -of_objects [get_property $point pin]]
            if {$net ne ""} { lappend nets [get_full_name $net] }
        }
        puts $channel [format "%s\t%.4f\t%s\t%s" $kind [get_property $path slack] \
            [get_full_name [get_property $path endpoint]] [join [lsort -unique $nets] " "]]
    }
}
close $channel
puts "worst paths: $::env(MODE) $::env(CORNER) $check written"
