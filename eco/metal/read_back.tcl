# the final DEF read back in a session of its own: database, netlist, timing of the new logic,
# the loads of the changed nets and the spare map with the spares used
source eco/repair.tcl
load_def $::env(FLOW_DIR)/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/reports/route_nets.tcl

# the parasitics stay: the macro slew check reads them
extract metal 1
report_scenes
report_stage "changed, routed, extracted"
source eco/metal/clock_caps.tcl
clock_caps $::env(FLOW_DIR)/reports/clock_caps_final.tsv

file delete $::env(FLOW_DIR)/reports/new_logic_func_slow.rpt $::env(FLOW_DIR)/reports/new_logic_func_fast.rpt

# paths through the new logic at both corners: through each start pin that the change moved and
# each used spare's output
set through {}
set channel [open $::env(FLOW_DIR)/reports/change_steps.tsv]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] cell pin net
    set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
    if {![string match spare_* $cell]} {
        if {[$inst findITerm $pin] eq "NULL"} { error "no pin $pin on $cell" }
        lappend through "$cell/$pin"
    } elseif {[[$inst findITerm $pin] isOutputSignal]} {
        lappend through "$cell/$pin"
    }
}
close $channel
set channel [open $::env(FLOW_DIR)/reports/new_logic_paths.tsv w]
puts $channel "pin\tscene\tcheck\tslack_ns\tstartpoint\tendpoint"
foreach pin $through {
    foreach {scene check} {func_slow max func_fast min func_fast max func_slow min} {
        set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay $check -scene $scene -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            puts $channel "$pin\t$scene\t$check\tnone\t-\t-"
            continue
        }
        puts $channel [format "%s\t%s\t%s\t%.4f\t%s\t%s" $pin $scene $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    report_checks -through [get_pins $pin] -path_delay max -scene func_slow -fields {slew cap} -digits 3 \
        >> $::env(FLOW_DIR)/reports/new_logic_func_slow.rpt
    report_checks -through [get_pins $pin] -path_delay min -scene func_fast -fields {slew cap} -digits 3 \
        >> $::env(FLOW_DIR)/reports/new_logic_func_fast.rpt
}
close $channel

source eco/metal/slack.tcl
set after {}
dict for {name kind} $rerouted {
    if {$kind ne "created"} { lappend after $name $kind }
}
net_slacks $::env(FLOW_DIR)/reports/changed_slack_after.tsv $after

# each changed net: its driver, wire length and capacitance at the slow corner
set channel [open $::env(FLOW_DIR)/reports/changed_loads.tsv w]
puts $channel "net\tkind\tdriver\tmaster\twire_um\tload_fF"
foreach name [lsort [dict keys $rerouted]] {
    set net [$block findNet $name]
    set driver ""
    set master ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set master [[[$iterm getInst] getMaster] getName]
        }
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
    set load [[sta::find_net [string map {\\ {}} $name]] capacitance [sta::find_scene func_slow] max]
    puts $channel [format "%s\t%s\t%s\t%s\t%.1f\t%.1f" [string map {\\ {}} $name] [dict get $rerouted $name] $driver $master $length [expr {$load * 1e15}]]
}
close $channel

# the spare map with the use of each spare: the net that its output drives, or free
set channel [open $::env(FLOW_DIR)/reports/spares.tsv w]
puts $channel "group\tcell\tmaster\tx_um\ty_um\tuse"
set used 0
set patch [open $::env(FLOW_DIR)/reports/patch_cells.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_} $name -> group]} continue
    set use free
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match spare_* [[$iterm getNet] getName]]} {
            set use [[$iterm getNet] getName]
        }
    }
    lassign [$inst getLocation] x y
    puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $group $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $use]
    if {$use ne "free"} {
        incr used
        set box [$inst getBBox]
        puts $patch [format "added %s %s %.3f %.3f %.3f %.3f" $name [[$inst getMaster] getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
close $channel
close $patch
puts "change: $used spare cells used"

# start cells whose pins the change moved, and the drivers of the changed start nets, for the
# paths' comparison
set loaded {}
set channel [open $::env(FLOW_DIR)/reports/change_steps.tsv]
gets $channel
while {[gets $channel line] >= 0} {
    set cell [lindex [split $line \t] 0]
    if {![string match spare_* $cell]} { dict set loaded $cell 1 }
}
close $channel
dict for {name kind} $rerouted {
    if {$kind eq "created"} continue
    foreach iterm [[$block findNet $name] getITerms] {
        set cell [[$iterm getInst] getName]
        if {[$iterm isOutputSignal] && ![string match spare_* $cell]} { dict set loaded [string map {\\ {}} $cell] 1 }
    }
}
set channel [open $::env(FLOW_DIR)/reports/loaded_cells.txt w]
puts $channel [join [dict keys $loaded] \n]
close $channel

write_db $::env(FLOW_DIR)/metal.odb
write_verilog $::env(FLOW_DIR)/final.v
