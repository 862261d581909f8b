set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set library [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
set name htb_${mode}_$library
set report $views/views.rpt
set failures {}

proc fail {message} {
    lappend ::failures "FAIL $::name: $message"
}

proc finish {rows} {
    set new [expr {![file exists $::report]}]
    set out [open $::report a]
    if {$new} {
        puts $out [format "%-24s %-5s %-13s %-5s %5s %6s %6s %7s %7s %6s %9s %9s" \
            "port group" mode corner clock ports setup hold "max c-o" "min c-o" budget "slack max" "slack min"]
    }
    foreach line [concat $rows $::failures] {
        puts $out $line
        puts $line
    }
    close $out
    exit [expr {[llength $::failures] > 0}]
}

# view
set view $views/$name.lib
if {![file exists $view]} {
    fail "no view $view"
    finish {}
}
read_liberty $view
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
set cell [sta::find_liberty_cell htb]
if {[sta::find_liberty $name] eq "NULL" || $cell eq "NULL"} {
    fail "$view holds no cell htb in a library named $name"
    finish {}
}

# wrapper netlist
set directions {}
set bits {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    set direction [sta::liberty_port_direction $port]
    if {[regexp {^(\w+)\[(\d+)\]$} [$port name] -> base bit]} {
        dict set directions $base $direction
        dict lappend bits $base $bit
    } else {
        dict set directions [$port name] $direction
    }
}
$ports finish
set wrapper $views/logs/wrapper_$name.v
set netlist [open $wrapper w]
puts $netlist "module htb_wrapper ([join [dict keys $directions] {, }]);"
dict for {port direction} $directions {
    if {[dict exists $bits $port]} {
        set range [dict get $bits $port]
        puts $netlist "  $direction \[[tcl::mathfunc::max {*}$range]:[tcl::mathfunc::min {*}$range]\] $port;"
    } else {
        puts $netlist "  $direction $port;"
    }
}
puts $netlist "  htb u_htb ([join [lmap port [dict keys $directions] {string cat .$port ($port)}] {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $wrapper
link_design htb_wrapper

# clocks
# External delays count from the mean arrival of the block's registers, as the budgets do, so
# each budget has a virtual clock delayed by that mean. The clocks at the ports are propagated,
# because with ideal clocks the timer moves the block's clock pin early by the view's insertion
# delay, and that delay would then count twice. The clock pins are driven as the constraints
# drive them, and the mean counts from the pin.
set clocks [dict get {
    func {clk {9.615 0.289} hclk {20.0 0.6}}
    shift {clk {40.0 1.2} hclk {40.0 1.2}}
} $mode]
set latencies {}
set link_latency ""
if {[file exists $views/htb_clock_latency.rpt]} {
    set source [open $views/htb_clock_latency.rpt]
    foreach line [split [read $source] \n] {
        lassign $line row_mode row_library clock sinks count min mean
        if {$row_mode eq $mode && $row_library eq $library && $sinks eq "registers"} {
            dict set latencies $clock $mean
        }
        if {$row_mode eq $mode && $row_library eq $library && $clock eq "clk" && $sinks eq "links"} {
            set link_latency $mean
        }
    }
    close $source
}

# insertion delay at the link registers against the figure that the integration notes give
set recorded [dict create {*}[string map {= " "} $::env(LINK_LATENCY)]]
if {![string is double -strict $link_latency] || ![dict exists $recorded $library]} {
    fail "no latency of the link registers in $views/htb_clock_latency.rpt, or none recorded for $library"
} elseif {abs($link_latency - [dict get $recorded $library]) > 0.05} {
    fail [format "the link registers' mean latency %.3f ns is %+.3f ns off the recorded %.3f ns" \
        $link_latency [expr {$link_latency - [dict get $recorded $library]}] [dict get $recorded $library]]
}
dict for {clock timing} $clocks {
    lassign $timing period uncertainty
    if {![dict exists $latencies $clock]} {
        fail "no mean latency of $clock in $views/htb_clock_latency.rpt"
        finish {}
    }
    create_clock -name $clock -period $period [get_ports $clock]
    set_propagated_clock [get_clocks $clock]
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports $clock]
    create_clock -name ${clock}_outside -period $period
    set_clock_uncertainty -setup $uncertainty [get_clocks [list $clock ${clock}_outside]]
    set_clock_uncertainty -hold 0.05 [get_clocks [list $clock ${clock}_outside]]
}
set_clock_groups -asynchronous -group {clk clk_outside} -group {hclk hclk_outside}

# port groups and budgets
set groups [dict get {
    func {
        {"enq_*, rel_*, deq_* in" input clk 4.3 {^(enq|rel|deq)_}}
        {"enq_*, rel_*, deq_* out" output clk 4.3 {^(enq|rel|deq)_}}
        {"pause[*] in" input clk 5.2 {^pause\[}}
        {"AHB-Lite in" input hclk 8.0 {^(hsel|haddr|htrans|hwrite|hsize|hwdata|hready)(\[|$)}}
        {"AHB-Lite out" output hclk 8.0 {^(hreadyout|hresp|hrdata)(\[|$)}}
        {"hresetn release" input hclk 8.0 {^hresetn$}}
        {"scan_in[0-7]" input clk 4.3 {^scan_in\[[0-7]\]$}}
        {"scan_out[0-7]" output clk 4.3 {^scan_out\[[0-7]\]$}}
        {"scan_in[8]" input hclk 8.0 {^scan_in\[8\]$}}
        {"scan_out[8]" output hclk 8.0 {^scan_out\[8\]$}}
    }
    shift {
        {"enq_*, rel_*, deq_* in" input clk 8.0 {^(enq|rel|deq)_}}
        {"enq_*, rel_*, deq_* out" output clk 8.0 {^(enq|rel|deq)_}}
        {"pause[*] in" input clk 8.0 {^pause\[}}
        {"AHB-Lite in" input hclk 8.0 {^(hsel|haddr|htrans|hwrite|hsize|hwdata|hready)(\[|$)}}
        {"AHB-Lite out" output hclk 8.0 {^(hreadyout|hresp|hrdata)(\[|$)}}
        {"scan_in[0-7]" input clk 8.0 {^scan_in\[[0-7]\]$}}
        {"scan_out[0-7]" output clk 8.0 {^scan_out\[[0-7]\]$}}
        {"scan_in[8]" input hclk 8.0 {^scan_in\[8\]$}}
        {"scan_out[8]" output hclk 8.0 {^scan_out\[8\]$}}
    }
} $mode]

# Inputs that the design never reads have no arc. Sign-off lists them, and they are taken from there.
set toml [open signoff/htb.toml]
set unread {}
foreach {-> names} [regexp -all -inline {what = "unread_input"\s*\nnames = \[([^\n]*)\]} [read $toml]] {
    lappend unread {*}[regexp -all -inline {[^",\s]+} $names]
}
close $toml

# arcs of the view
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
    dict set arcs [[$arc_set to] name] [[$arc_set from] name] [$arc_set role] 1
}

# The core reset only clears its synchronizers, so the view must not time it against a clock.
if {[dict exists $arcs rst_n]} {
    fail "rst_n has arcs ([join [dict keys [dict get $arcs rst_n]] {, }])"
}

# external delays, with the drive and load that the budgets assume
set timed {}
foreach group $groups {
    lassign $group label direction clock budget pattern
    set members [lsort -dictionary [lmap port [get_ports *] {
        set port_name [get_name $port]
        if {[regexp $pattern $port_name] && [sta::port_direction $port] eq $direction} { set port_name } else continue
    }]]
    if {![llength $members]} {
        fail "$label matches no port"
        continue
    }
    set roles [expr {$direction eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
    set checked {}
    foreach port $members {
        if {$direction eq "input" && $port in $unread} continue
        foreach role $roles {
            if {![dict exists $arcs $port $clock $role]} { fail "$port has no $role arc from $clock" }
        }
        lappend checked $port
    }
    if {$direction eq "input"} {
        set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports $members]
        set_input_delay -clock ${clock}_outside -max $budget [get_ports $members]
        set_input_delay -clock ${clock}_outside -min 0.0 [get_ports $members]
    } else {
        set_load 0.010 [get_ports $members]
        set_output_delay -clock ${clock}_outside -max $budget [get_ports $members]
        set_output_delay -clock ${clock}_outside -min 0.0 [get_ports $members]
    }
    lappend timed [list $label $direction $clock $budget $checked]
}

# timing at each port
proc port_end {port direction clock side} {
    set end_pin [expr {$direction eq "input" ? [get_pins u_htb/$port] : [get_ports $port]}]
    set ends [find_timing_paths -to $end_pin -path_delay $side]
    if {![llength $ends] || [get_name [[lindex $ends 0] target_clk]] ni [list $clock ${clock}_outside]} {
        fail "$port has no $side path on $clock"
        return ""
    }
    return [lindex $ends 0]
}

set figures {}
foreach group $timed {
    lassign $group label direction clock budget checked
    foreach port $checked {
        foreach side {max min} {
            set end [port_end $port $direction $clock $side]
            if {$end eq ""} continue
            set time [expr {$direction eq "input" ? [$end margin] : [$end data_arrival_time]}]
            dict set figures $port $side [sta::time_sta_ui $time]
        }
    }
}

# slacks
# Every arc of the view holds the block's own derates, so the view takes none here. The drivers
# at the ports and the outside clocks get the constraints' 5%, as the driver of the clock pin
# and the reference register do in the block's own timing.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 1.0 [get_cells u_htb]
set_timing_derate -cell_delay -late 1.0 [get_cells u_htb]
dict for {clock mean} $latencies {
    set pin [get_pins u_htb/$clock]
    set start [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    set_clock_latency -min [expr {0.95 * ($start + $mean)}] [get_clocks ${clock}_outside]
    set_clock_latency -max [expr {1.05 * ($start + $mean)}] [get_clocks ${clock}_outside]
}

set rows {}
set ports [open $views/logs/ports_$name.tsv w]
foreach group $timed {
    lassign $group label direction clock budget checked
    set worst {}
    foreach port $checked {
        foreach side {max min} {
            if {![dict exists $figures $port $side]} continue
            set slack [sta::time_sta_ui [[port_end $port $direction $clock $side] slack]]
            puts $ports [join [list $label $direction $port $side [format %.4f $slack]] \t]
            if {$slack < 0} {
                fail [format "%s misses its budget by %.3f ns (%s)" $port [expr {-$slack}] [dict get {max setup min hold} $side]]
            }
            dict lappend worst $side [list [dict get $figures $port $side] $slack]
        }
    }
    if {![dict exists $worst max] || ![dict exists $worst min]} continue
    set late [lindex [lsort -real -index 0 [dict get $worst max]] end 0]
    set early [lindex [lsort -real -index 0 [dict get $worst min]] [expr {$direction eq "input" ? "end" : 0}] 0]
    set slacks [lmap side {max min} { lindex [lsort -real -index 1 [dict get $worst $side]] 0 1 }]
    set columns [expr {$direction eq "input" ? [list $late $early - -] : [list - - $late $early]}]
    lappend rows [format "%-24s %-5s %-13s %-5s %5d %6s %6s %7s %7s %6.2f %9.3f %9.3f" \
        $label $mode $library $clock [llength $checked] \
        {*}[lmap figure $columns { if {$figure eq "-"} { set figure } else { format %.3f $figure } }] $budget {*}$slacks]
}
close $ports
finish $rows
