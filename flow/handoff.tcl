# one mode and one corner a session, since a timing view written with several corners loaded
# takes the slow clock-to-output at every corner and hides hold misses at the level above
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
set library [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
set sram_view sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C

read_db $::env(FLOW_DIR)/11_eco.odb
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
read_liberty $::env(KIT_DIR)/lib/$sram_view.lib

# constraints without the drive at the ports
# The level above supplies the driving cells, and the timing model would otherwise count them
# into every arc. Continued lines are joined first, so that a driving cell over several lines
# goes as a whole.
set source [open $::env([string toupper $mode]_SDC)]
set text [string map [list \\\n " "] [read $source]]
close $source
set filtered [open $out/logs/$mode.sdc w]
foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} { puts $filtered $line }
}
close $filtered
set clock_tree_built 1
read_sdc $out/logs/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_DIR)/11_eco_$corner.spef
report_worst_slack -max
report_worst_slack -min

# timing view
write_timing_model -library_name htb_${mode}_$library $out/htb_${mode}_$library.lib

# clock insertion delay
# A sink's latency is the midpoint of its early and late arrival, as the port budgets count it,
# which takes the symmetric derates out.
set report $out/htb_clock_latency.rpt
set new [expr {![file exists $report]}]
set latency [open $report a]
if {$new} {
    puts $latency [format "%-6s %-13s %-5s %-10s %6s %7s %7s %7s" mode corner clock sinks count min mean max]
}
foreach clock {clk hclk} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_memory]} { lappend macros $pin } else { lappend registers $pin }
    }
    foreach sinks {registers macros} {
        set times [lmap pin [set $sinks] {
            expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
        }]
        set row [format "%-6s %-13s %-5s %-10s %6d" $mode $library $clock $sinks [llength $times]]
        if {[llength $times]} {
            append row [format " %7.3f %7.3f %7.3f" [tcl::mathfunc::min {*}$times] \
                [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
        } else {
            append row [format " %7s %7s %7s" - - -]
        }
        puts $latency $row
        puts $row
    }
}
close $latency

# constraints as the level above reads them, once for each mode
if {$corner eq "slow"} {
    write_sdc -no_timestamp $out/htb_$mode.sdc
}

# layout views, once
if {$mode eq "func" && $corner eq "slow"} {
    write_verilog $out/htb.v

    # The abstract blocks every layer in use over the whole die, met5 too, where the chip's straps
    # must reach the supply pins. Only the routing layers of the block stay obstructed.
    write_abstract_lef -bloat_occupied_layers $out/logs/abstract.lef
    set source [open $out/logs/abstract.lef]
    set lines {}
    set layer ""
    set obstruction 0
    foreach line [split [string trimright [read $source]] \n] {
        switch -regexp -matchvar match -- $line {
            {^\s*OBS\s*$} { set obstruction 1; set layer "" }
            {^\s*END\s*$} { set obstruction 0 }
            {^\s*LAYER (\S+)} { set layer [lindex $match 1] }
        }
        if {$obstruction && $layer ni {"" met1 met2 met3 met4}} continue
        lappend lines $line
    }
    close $source
    set abstract [open $out/htb.lef w]
    puts $abstract [join $lines \n]
    close $abstract
}
