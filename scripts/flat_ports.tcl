set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set library [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
set name htb_${mode}_$library
set spef $::env(PARASITICS)/$library.spef
set tolerance $::env(TOLERANCE)
set report $views/compare.rpt
set failures {}

proc fail {message} {
    lappend ::failures "FAIL $::name: $message"
}

# port slacks through the view
set source [open $views/logs/ports_$name.tsv]
set through_view {}
set groups {}
foreach line [split [string trim [read $source]] \n] {
    lassign [split $line \t] label direction port side slack
    dict set through_view $port $side $slack
    dict set groups $label $direction $port 1
}
close $source
if {![dict size $through_view]} {
    fail "no port slack in $views/logs/ports_$name.tsv"
}

# the block's own timing, as sign-off times it
read_db $::env(FLOW_DIR)/11_eco.odb
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
read_liberty $::env(KIT_DIR)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_spef $spef
set clock_tree_built 1
read_sdc $::env([string toupper $mode]_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# worst slack of each port's own paths
set flat {}
dict for {port sides} $through_view {
    dict for {side slack} $sides {
        set direction [expr {[sta::port_direction [get_ports $port]] eq "input" ? "-from" : "-to"}]
        set paths [find_timing_paths $direction [get_ports $port] -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            fail "$port has no $side path in the block's own timing"
            continue
        }
        dict set flat $port $side [sta::time_sta_ui [tcl::mathfunc::min {*}[lmap path $paths { $path slack }]]]
    }
}

# view against flat, a group a row
# A positive difference is a view that reads more slack than the block has, so it is optimistic.
set layout "%-24s %-5s %-13s %7s %7s %7s %7s %7s   %7s %7s %7s %7s %7s"
set rows {}
dict for {label directions} $groups {
    dict for {direction members} $directions {
        set columns {}
        foreach side {max min} {
            set view_worst {}
            set flat_worst {}
            set most_optimistic {}
            set most_pessimistic {}
            foreach port [dict keys $members] {
                if {![dict exists $through_view $port $side] || ![dict exists $flat $port $side]} continue
                set view_slack [dict get $through_view $port $side]
                set flat_slack [dict get $flat $port $side]
                set difference [expr {$view_slack - $flat_slack}]
                lappend view_worst $view_slack
                lappend flat_worst $flat_slack
                lappend most_optimistic $difference
                lappend most_pessimistic $difference
                if {$difference > $tolerance} {
                    fail [format "%s reads %.3f ns of %s slack through the view and %.3f ns in the block, %.3f ns optimistic" \
                        $port $view_slack [dict get {max setup min hold} $side] $flat_slack $difference]
                }
            }
            if {![llength $view_worst]} {
                fail "$label has no $side slack to compare"
                lappend columns - - - - -
                continue
            }
            set view_slack [tcl::mathfunc::min {*}$view_worst]
            set flat_slack [tcl::mathfunc::min {*}$flat_worst]
            lappend columns [format %.3f $view_slack] [format %.3f $flat_slack] \
                [format %+.3f [expr {$view_slack - $flat_slack}]] \
                [format %+.3f [tcl::mathfunc::min {*}$most_pessimistic]] [format %+.3f [tcl::mathfunc::max {*}$most_optimistic]]
        }
        lappend rows [format $::layout $label $mode $library {*}$columns]
    }
}

set new [expr {![file exists $report]}]
set out [open $report a]
if {$new} {
    puts $out [format "%-44s %-39s   %-39s" "" "setup slack (ns), diff = view - flat" "hold slack (ns), diff = view - flat"]
    puts $out [format $layout "port group" mode corner view flat diff "port" "port" view flat diff "port" "port"]
    puts $out [format $layout "" "" "" "" "" "" least most "" "" "" least most]
}
foreach line [concat $rows $failures] {
    puts $out $line
    puts $line
}
close $out
exit [expr {[llength $failures] > 0}]
