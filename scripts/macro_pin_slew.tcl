set previous $::env(LAYOUT_STAGE)
set clock_tree_built 1
source flow/load.tcl
foreach corner {slow fast} {
    foreach mode {func shift} { read_spef -corner ${mode}_$corner $::env(FLOW_DIR)/${previous}_$corner.spef }
}

# worst slew at each class of macro input pin
set classes {addr0 din0 wmask0 csb0 web0 addr1 csb1}
set macros [get_cells -hierarchical *.u_macro]
if {[llength $macros] != 14} { error "expected 14 macros, found [llength $macros]" }
set lines [list [format "%-8s %-10s %10s %10s  %s" class scene "slew (ns)" "limit (ns)" pin]]
set failed 0
foreach scene {func_slow func_fast} {
    foreach class $classes {
        set worst -1
        set where ""
        foreach macro $macros {
            foreach pin [get_pins [get_full_name $macro]/${class}*] {
                set name [get_full_name $pin]
                with_output_to_variable text { report_slews -scenes $scene -digits 4 $name }
                if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
                    error "cannot read the slew of $name: $text"
                }
                set slew [expr {max($rise_max, $fall_max)}]
                if {$slew > $worst} { set worst $slew; set where $name }
            }
        }
        if {$worst < 0} { error "no pin of class $class" }
        set net [get_nets -of_objects [get_pins $where]]
        with_output_to_variable text { report_check_types -max_slew -scenes $scene -net $net -verbose -digits 4 }
        if {![regexp {max slew\s+([0-9.]+)} $text -> limit]} { error "no slew limit at $where: $text" }
        if {$worst > $limit} { incr failed }
        lappend lines [format "%-8s %-10s %10.3f %10s  %s" $class $scene $worst $limit $where]
    }
}
puts [join $lines \n]
set channel [open $::env(FLOW_DIR)/reports/macro_pin_slew.rpt w]
puts $channel [join $lines \n]
close $channel
if {$failed} { error "$failed pin classes over their limit" }
