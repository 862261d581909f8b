# one corner a session, as sign-off times them
set corner $::env(CORNER)
set library [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
set spef $::env(SPEF)
set sram sky130_sram_1kbyte_1rw1r_32x256_8

read_db $::env(FLOW_DIR)/11_eco.odb
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
read_liberty $::env(KIT_DIR)/lib/${sram}_TT_1p8V_25C.lib

# The port budgets count from the register nearest the mean clock arrival, which the
# constraints pick while they are read, so the parasitics must be in before them. Read after
# the constraints alone, they let a gated register 18 ps early at the fast corner stand for the
# mean. The second read takes in the port loads of the constraints.
read_spef $spef
set clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# kind of a path, from its end points
proc path_kind {from to} {
    if {[string match *u_macro/CLK* $from] || [string match *u_macro/clk* $from]} { return "macro read" }
    if {[regexp {u_macro/(addr|din|wmask|csb|web)} $to]} { return "macro address" }
    if {[string first / $from] < 0 || [string first / $to] < 0} { return "port" }
    if {[string match u_reset_sync* $from]} { return "reset release" }
    if {[regexp {/SC[DE]$} $to]} { return "scan chain" }
    if {[string match */GATE $to]} { return "clock gate enable" }
    if {[string match *u_sync* $from] || [string match *u_sync* $to] || [string match *access_* $from]} { return "crossing" }
    foreach {pattern kind} {u_timers* timers u_search* search u_ingress* "enqueue loop" u_meter* "enqueue loop"
                            u_queue* "dequeue loop" u_shaper* "dequeue loop" u_egress* "dequeue loop"
                            u_config* configuration u_ahb* configuration} {
        if {[string match $pattern $to]} { return $kind }
    }
    return other
}

proc path_row {path} {
    set points [get_property $path points]
    set from [get_full_name [get_property [lindex $points 0] pin]]
    set to [get_full_name [get_property $path endpoint]]
    return [list [get_property $path slack] $from $to [path_kind $from $to]]
}

set check [dict get {slow max fast min} $corner]
set lines {}
lappend lines "worst $check paths of func at $library, one per endpoint"
set rows {}
foreach path [find_timing_paths -path_delay $check -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [path_row $path]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 4] {
    lassign $row slack from to kind
    lappend lines [format "%8.3f  %-14s %s -> %s" $slack $kind $from $to]
}

# paths through a macro, with the macro's own delay on them
set macros [get_cells -hierarchical *.u_macro]
if {[llength $macros] != 14} { error "expected 14 macros, found [llength $macros]" }
set reads [find_timing_paths -path_delay $check -through [get_pins -of_objects $macros -filter "direction == output"] -group_path_count 1 -sort_by_slack]
set writes [find_timing_paths -path_delay $check -to [get_pins -of_objects $macros -filter "direction == input && name !~ clk*"] -group_path_count 1 -sort_by_slack]
if {[llength $reads] == 0 || [llength $writes] == 0} { error "no macro path found" }
set read [lindex $reads 0]
set data_point [lindex [get_property $read points] 0]
set data_pin [get_full_name [get_property $data_point pin]]
if {![regexp {^(.*)/dout([01])} $data_pin -> macro port]} { error "worst read path starts at $data_pin" }
set clock_pin [get_pins $macro/clk$port]
set data_arrival [get_property $data_point arrival]
set arc [expr {$data_arrival - [get_property $clock_pin arrival_max_fall]}]
set access [expr {$data_arrival - [get_property $clock_pin arrival_max_rise]}]
lassign [path_row $read] slack from to kind
lappend lines [format "worst macro read: slack %.3f ns, falling clock to data %.3f ns (slack %.0f%% of it), rising clock to data %.3f ns (%.0f%%), %s -> %s" \
    $slack $arc [expr {100.0 * $slack / $arc}] $access [expr {100.0 * $slack / $access}] $from $to]
lassign [path_row [lindex $writes 0]] slack from to kind
lappend lines [format "worst macro input: slack %.3f ns, %s -> %s" $slack $from $to]

# clock gate enables
# A gate's clock pin is ahead of its flops by the gate's own delay, so each enable is timed at
# its own gate. GATE_SLACK_NS raises the limit, to see the check fail.
set gate_cells [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
set gate_pins [get_pins -of_objects $gate_cells -filter "name == GATE"]
if {[llength $gate_pins] == 0 || [llength $gate_pins] != [llength $gate_cells]} {
    error "found [llength $gate_cells] clock gates and [llength $gate_pins] enable pins"
}
set gate_paths [find_timing_paths -path_delay $check -to $gate_pins -group_path_count [llength $gate_pins] \
    -endpoint_path_count 1 -sort_by_slack]
if {[llength $gate_paths] != [llength $gate_pins]} {
    error "[llength $gate_pins] clock gate enables, [llength $gate_paths] of them timed"
}
set gate_limit [expr {[info exists ::env(GATE_SLACK_NS)] ? $::env(GATE_SLACK_NS) : 0.0}]
set worst_of {}
set count_of {}
set late 0
foreach path $gate_paths {
    lassign [path_row $path] slack from to
    if {$slack < $gate_limit} { incr late }
    regsub -all {\[[0-9]+\]} [string map {\\ ""} $to] {[]} group
    dict incr count_of $group
    if {![dict exists $worst_of $group]} { dict set worst_of $group [list $slack $from $to] }
}
lassign [dict get $worst_of [lindex [dict keys $worst_of] 0]] slack from to
lappend lines [format "worst clock gate enable: slack %.3f ns over %d gates, %d under %.3f ns" \
    $slack [llength $gate_paths] $late $gate_limit]
dict for {group row} $worst_of {
    lassign $row slack from to
    lappend lines [format "%8.3f  %4d  %s -> %s" $slack [dict get $count_of $group] $from $group]
}

puts [join $lines \n]
set channel [open $::env(OUT) w]
puts $channel [join $lines \n]
close $channel
if {$late} { error "$late clock gate enables under $gate_limit ns of slack" }
