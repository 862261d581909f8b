# one mode and one corner a session, since a timing view written with several corners loaded
# takes the slow clock-to-output at every corner and hides hold misses at the level above
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
set library [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
set sram_view sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C
set spef $::env(PARASITICS)/$library.spef

read_db $::env(FLOW_DIR)/11_eco.odb
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
read_liberty $::env(KIT_DIR)/lib/$sram_view.lib

# sign-off's parasitics
# They are read before the constraints too, because the constraints pick the register nearest
# the mean clock arrival while they are read, and that pick must see the extracted tree.
read_spef $spef

# constraints without the drive at the ports
# The level above supplies the driving cells, and the timing model would otherwise count them
# into every arc. Continued lines are joined first, so that a driving cell over several lines
# goes as a whole.
set source [open $::env([string toupper $mode]_SDC)]
set text [string map [list \\\n " "] [read $source]]
close $source
set filtered [open $out/logs/$mode.sdc w]
set drives {}
foreach line [split $text \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} { lappend drives $line } else { puts $filtered $line }
}
close $filtered
set clock_tree_built 1
read_sdc $out/logs/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef
report_worst_slack -max
report_worst_slack -min

# constraints as the level above reads them, once for each mode
if {$corner eq "slow"} {
    write_sdc -no_timestamp $out/htb_$mode.sdc
}

# timing view
# The bound on rst_n would come out as setup arcs to both clocks, although the pin only clears
# the two reset synchronizers. The timer writes no recovery arcs, so rst_n is left without any.
set_false_path -from [get_ports rst_n]
set model $out/logs/htb_${mode}_$library.lib
write_timing_model -library_name htb_${mode}_$library $model

# derates of the delay arcs
# The timer derates the check arcs but writes the clock-to-output and clock tree arcs as they
# are. These get the constraints' design-wide derates here, so that every arc of the view holds
# the block's own margin. The early arcs are the groups with an sdf_cond and min_clock_tree_path.
foreach side {early late} {
    set found [regexp -all -inline -line "^\\s*set_timing_derate\\s+-$side\\s+(\[0-9.\]+)\\s*$" $text]
    if {[llength $found] != 2} { error "expected one design-wide $side derate in the $mode constraints" }
    set derate($side) [lindex $found 1]
}

proc derate_table {lines factor} {
    set result {}
    set inside 0
    foreach line $lines {
        if {[regexp {^\s*values\s*\(} $line]} { set inside 1 }
        if {$inside} {
            set numbers [regexp -all -inline -indices {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $line]
            foreach range [lreverse $numbers] {
                lassign $range first last
                set value [format %.5f [expr {[string range $line $first $last] * $factor}]]
                set line [string replace $line $first $last $value]
            }
            if {[string first ")" $line] >= 0} { set inside 0 }
        }
        lappend result $line
    }
    return $result
}

proc derate_arc {lines} {
    set text [join $lines \n]
    if {![regexp {timing_type\s*:\s*(\w+)} $text -> type]} { set type combinational }
    switch -- $type {
        rising_edge - falling_edge - combinational {
            set side [expr {[regexp {\msdf_cond\M} $text] ? "early" : "late"}]
        }
        min_clock_tree_path { set side early }
        max_clock_tree_path { set side late }
        default { return $lines }
    }
    incr ::derated_arcs
    set result {}
    set table {}
    foreach line $lines {
        if {![llength $table] && [regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
            set table [list $line]
        } elseif {[llength $table]} {
            lappend table $line
            if {[regexp {^\s*\}\s*$} $line]} {
                lappend result {*}[derate_table $table $::derate($side)]
                set table {}
            }
        } else {
            lappend result $line
        }
    }
    return $result
}

set source [open $model]
set lines [split [string trimright [read $source]] \n]
close $source
set derated_arcs 0
set result {}
set group {}
foreach line $lines {
    if {![llength $group] && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        set group [list $line]
        set depth 1
        continue
    }
    if {[llength $group]} {
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            lappend result {*}[derate_arc $group]
            set group {}
        }
        continue
    }
    lappend result $line
    if {[regexp {^library\s*\(} $line]} {
        lappend result "  /* Every arc holds the block's derates: delay arcs $derate(early) early and\
            $derate(late) late, check arcs as the block's own timing gives them. */"
    }
}
if {$derated_arcs == 0} { error "no delay arc in $model" }
set view [open $out/htb_${mode}_$library.lib w]
puts $view [join $result \n]
close $view
puts "derated $derated_arcs delay arcs, early $derate(early), late $derate(late)"

# clock insertion delay
# A sink's latency is the midpoint of its early and late arrival, as the port budgets count it,
# which takes the symmetric derates out. It is counted from the clock pin, driven as the
# constraints drive it. The link registers are those that the buffer manager's inputs reach and
# those that drive its outputs.
foreach line $drives { eval $line }
read_spef $spef
set link_registers {}
foreach pin [concat [get_fanout -from [get_ports -filter "direction == input" {enq_* rel_* deq_*}] -flat -endpoints_only] \
                    [get_fanin -to [get_ports -filter "direction == output" {enq_* rel_* deq_*}] -flat -startpoints_only]] {
    if {![$pin is_top_level_port]} { dict set link_registers [get_full_name [$pin instance]] 1 }
}

set report $out/htb_clock_latency.rpt
set new [expr {![file exists $report]}]
set latency [open $report a]
if {$new} {
    puts $latency [format "%-6s %-13s %-5s %-10s %6s %7s %7s %7s" mode corner clock sinks count min mean max]
}

# arrival at each sink
# A link register is written as a link and counts among the registers too. Each macro has two
# clock pins, so macro sinks are named by pin.
set arrivals_file $out/htb_clock_arrivals.tsv
set new [expr {![file exists $arrivals_file]}]
set arrivals [open $arrivals_file a]
if {$new} {
    puts $arrivals [join {mode corner clock sink kind arrival_ns} \t]
}

foreach clock {clk hclk} {
    set entry [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"]
    if {![llength $entry]} { error "$clock drives no pin" }
    set start [expr {[tcl::mathop::+ {*}[lmap pin $entry {
        expr {[get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]}
    }]] / 2.0 / [llength $entry]}]
    set registers {}
    set macros {}
    set links {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set instance [$pin instance]
        set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 - $start}]
        if {[get_property $instance is_memory]} {
            lappend macros $arrival
            set sink [get_full_name $pin]
            set kind macro
        } else {
            lappend registers $arrival
            set sink [get_full_name $instance]
            set kind register
            if {[dict exists $link_registers $sink]} {
                lappend links $arrival
                set kind link
            }
        }
        puts $arrivals [join [list $mode $library $clock $sink $kind [format %.5f $arrival]] \t]
    }
    set kinds [expr {$clock eq "clk" ? {registers macros links} : {registers macros}}]
    foreach sinks $kinds {
        set times [set $sinks]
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
close $arrivals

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
