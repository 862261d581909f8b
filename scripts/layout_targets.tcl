set previous [file rootname [file tail $::env(CHECK_ODB)]]
scan $previous %d stage
set clock_tree_built [expr {$stage >= 6}]
source flow/load.tcl

set start_utilization 0.55
set start_tolerance 0.01
set failures 0

proc result {name passed detail} {
    puts "[expr {$passed ? "ok  " : "FAIL"}] $name: $detail"
    if {!$passed} { incr ::failures }
}

# utilization
# Cells and macros count over the core, without taps and fill. The start is read once the flops
# are scan flops, because the floorplan sizes the core for them.
set um [$block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $um / $um}]
    if {[string match *tapvpwrvgnd* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $um / $um}]
set utilization [expr {$cell_area / $core_area}]
set with_taps [expr {($cell_area + $tap_area) / $core_area}]
if {$stage <= 2} {
    result "start utilization" [expr {abs($utilization - $start_utilization) <= $start_tolerance}] \
        [format "%.1f%% of %.0f um2, target 55%%" [expr {100 * $utilization}] $core_area]
    if {$failures} { error "start utilization missed" }
    exit
}
result "utilization of $previous" 1 [format "%.1f%% of %.0f um2, %.1f%% with taps" \
    [expr {100 * $utilization}] $core_area [expr {100 * $with_taps}]]
if {!$clock_tree_built} exit

# clock trees at the slow corner
# The spread of port registers about the mean arrival is printed for the run record only,
# because sign-off's clock check judges it.
if {$stage >= 9} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
    write_spef $::env(CHECK_DIR)/slow.spef
    foreach mode {func shift} { read_spef -corner ${mode}_slow $::env(CHECK_DIR)/slow.spef }
} else {
    estimate_parasitics -placement
}
set_mode func
set port_paths {
    clk {enq_valid enq_data* rel_ready deq_ready pause* enq_ready rel_valid rel_handle* deq_valid deq_data*}
    hclk {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*}
}
dict for {clock ports} $port_paths {
    set period [get_property [get_clocks $clock] period]
    set arrival {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate] == 1} continue
        dict set arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    set times [lsort -real [dict values $arrival]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest [lindex $times 0]
    set latest [lindex $times end]
    puts [format "  %s: %d registers, insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $clock [llength $times] $earliest $latest $mean [expr {$latest - $earliest}]]

    set inputs {}
    set outputs {}
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    set registers [lsort -unique [lmap cell [concat \
        [get_fanout -from $inputs -endpoints_only -only_cells] \
        [get_fanin -to $outputs -startpoints_only -only_cells]] { get_full_name $cell }]]
    set worst 0.0
    set worst_pin ""
    set counted 0
    foreach register $registers {
        set pin $register/CLK
        if {![dict exists $arrival $pin]} continue
        incr counted
        set offset [expr {[dict get $arrival $pin] - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_pin $pin
        }
    }
    if {$counted == 0} {
        result "$clock port registers" 0 "no port register found"
    } else {
        puts [format "  %s port registers: %d, farthest %+.3f ns from the mean at %s" $clock $counted $worst $worst_pin]
    }
}

if {$failures} { error "$failures layout targets missed" }
