# placement estimate against global routes, on the same endpoints
set previous [file rootname [file tail $::env(CHECK_ODB)]]
scan $previous %d stage
set clock_tree_built [expr {$stage >= 6}]
source flow/load.tcl

# endpoints under the limit, by name, with their pins
proc endpoints {limit} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay max -scene func_slow -group_path_count 5000 \
            -endpoint_path_count 1 -slack_max $limit] {
        set pin [get_property $path_end endpoint]
        dict set pins [get_full_name $pin] $pin
    }
    return $pins
}

proc pin_slacks {pins} {
    set slacks {}
    dict for {name pin} $pins {
        dict set slacks $name [get_property $pin slack_max]
    }
    return $slacks
}

set limit 1.0
estimate_parasitics -placement
set pins [endpoints $limit]
set placed_wns [worst_slack -max -scene func_slow]
set placed_tns [total_negative_slack -max -scene func_slow]

source flow/routing_layers.tcl
global_route -congestion_report_file $::env(CHECK_DIR)/congestion_gap.rpt
estimate_parasitics -global_routing
set pins [dict merge $pins [endpoints $limit]]
set routed_wns [worst_slack -max -scene func_slow]
set routed_tns [total_negative_slack -max -scene func_slow]

set routed [pin_slacks $pins]
estimate_parasitics -placement
set placed [pin_slacks $pins]

set gaps {}
set out [open $::env(CHECK_DIR)/estimate_gap.tsv w]
puts $out "endpoint\tplacement_ns\tglobal_route_ns\tgap_ns"
foreach name [lsort [dict keys $pins]] {
    set gap [expr {[dict get $placed $name] - [dict get $routed $name]}]
    lappend gaps $gap
    puts $out [format "%s\t%.3f\t%.3f\t%.3f" $name [dict get $placed $name] [dict get $routed $name] $gap]
}
close $out
if {![llength $gaps]} { error "no endpoint within $limit ns" }

set gaps [lsort -real $gaps]
set count [llength $gaps]
set mean [expr {[tcl::mathop::+ {*}$gaps] / $count}]
puts [format "estimate %s: setup WNS %.3f / %.3f ns, TNS %.1f / %.1f ns (placement / global route)" \
    $previous $placed_wns $routed_wns $placed_tns $routed_tns]
puts [format "gap on %d endpoints under %.1f ns: mean %.3f, median %.3f, 90th percentile %.3f, largest %.3f ns" \
    $count $limit $mean [lindex $gaps [expr {$count / 2}]] [lindex $gaps [expr {int(0.9 * $count)}]] [lindex $gaps end]]
