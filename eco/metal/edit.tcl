# Release 1.3's final layout with the hand-written change, and the lists that the routing
# session of eco/route_held.tcl reads
source eco/repair.tcl
load_def $::env(START_DEF)
set block [ord::get_db_block]

# nets of the start's 200 worst endpoints and 200 worst paths of each scene and check, which the
# change may not touch
extract start
report_scenes
report_stage "start, extracted"
source eco/metal/clock_caps.tcl
clock_caps $::env(FLOW_DIR)/reports/clock_caps_start.tsv
set protected {}
foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach check {max min} {
        foreach per_endpoint {1 200} {
            foreach path [find_timing_paths -path_delay $check -scene $scene -group_path_count 200 -endpoint_path_count $per_endpoint] {
                foreach point [get_property $path points] {
                    set net [get_nets -quiet -of_objects [get_property $point pin]]
                    if {$net ne ""} { dict set protected [get_full_name $net] 1 }
                }
            }
        }
    }
}
set channel [open $::env(FLOW_DIR)/reports/protected_nets.txt w]
puts $channel [join [lsort [dict keys $protected]] \n]
close $channel
puts "change: [dict size $protected] nets on the start's worst paths"

# the start's cells and each net's pins
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc pin_set {net} {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    return [lsort $pins]
}
set start_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set start_pins [$net getName] [pin_set $net] }
}

# each step of the change moves one pin to a net, which is created if it is new
proc net_of {name} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} { set net [$::block findNet $name] }
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

proc connect {cell pin net} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $cell]]
    if {$inst eq "NULL"} { set inst [$::block findInst $cell] }
    if {$inst eq "NULL"} { error "no cell $cell" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $cell" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect [net_of $net]
    lappend ::steps [list $cell $pin $net]
    puts "change: $cell/$pin to $net"
}

set steps {}
# A dry pass of the change names the start nets that it alters, whose slack is taken before it.
source eco/metal/slack.tcl
rename connect move_pin_now
proc connect {cell pin net} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $cell]]
    if {$inst eq "NULL"} { set inst [$::block findInst $cell] }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set ::altered [[$iterm getNet] getName] 1 }
    set target [$::block findNet [string map {[ \\[ ] \\]} $net]]
    if {$target ne "NULL"} { dict set ::altered [$target getName] 1 }
}
set altered {}
source $::env(METAL_CHANGE)
set before {}
foreach name [lsort [dict keys $altered]] {
    if {![[$block findNet $name] isSpecial]} { lappend before $name start }
}
net_slacks $::env(FLOW_DIR)/reports/changed_slack_before.tsv $before
rename connect {}
rename move_pin_now connect

source $::env(METAL_CHANGE)

# no cell added, removed, resized or moved
set cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { error "the change added cell $name" }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "the change resized or moved cell $name"
    }
    incr cells
}
if {$cells != [dict size $start_cells]} { error "the change removed [expr {[dict size $start_cells] - $cells}] cells" }

# Each start net whose pins changed is routed whole, so none may be a clock net or on a worst
# path. A spare's tie net is one of them.
set rerouted {}
set refused {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set plain [string map {\\ {}} $name]
    if {![dict exists $start_pins $name]} {
        dict set rerouted $name created
        continue
    }
    set before [dict get $start_pins $name]
    set after [pin_set $net]
    if {$before eq $after} continue
    if {[string match spare_*_lo $plain] || [string match spare_*_hi $plain]} {
        dict set rerouted $name tie
    } elseif {[llength [lmap pin $before { if {$pin in $after} continue; set pin }]] == 0} {
        dict set rerouted $name tap
    } else {
        dict set rerouted $name cut
    }
    if {[$net getSigType] ne "SIGNAL" || [dict exists $protected $plain] || [dict exists $protected $name]} { lappend refused $plain }
}
if {[llength $refused]} { error "the change alters the pins of clock nets or nets of the start's worst paths: [join $refused " "]" }
dict for {name kind} $rerouted {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { error "net $name has fewer than two pins after the change" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# the lists, in the forms of the functional ECO's stage
set channel [open $::env(FLOW_DIR)/reports/start_cells.tcl w]
puts $channel [list set start_cells $start_cells]
close $channel
set start_nets [dict map {name pins} $start_pins { expr 1 }]
set channel [open $::env(FLOW_DIR)/reports/start_nets.tcl w]
puts $channel [list set start_nets $start_nets]
close $channel
set channel [open $::env(FLOW_DIR)/reports/changed_nets.txt w]
foreach name [lsort [dict keys $rerouted]] { puts $channel "[string map {\\ {}} $name] [dict get $rerouted $name]" }
close $channel
set channel [open $::env(FLOW_DIR)/reports/route_nets.tcl w]
puts $channel [list set route_nets [lsort [dict keys $rerouted]]]
puts $channel [list set rerouted $rerouted]
close $channel
close [open $::env(FLOW_DIR)/reports/released_nets.txt w]
set channel [open $::env(FLOW_DIR)/reports/swept.toml w]
puts $channel "# written by the metal-only stage (eco/metal/edit.tcl): no start cell is swept"
puts $channel "\[frozen\]"
puts $channel "except = \[\]"
close $channel

set channel [open $::env(FLOW_DIR)/reports/change_steps.tsv w]
puts $channel "cell\tpin\tnet"
foreach step $steps { puts $channel [join $step \t] }
close $channel

set kinds {}
dict for {name kind} $rerouted { dict incr kinds $kind }
puts "change: [dict size $rerouted] nets to route: $kinds"
write_def $::env(FLOW_DIR)/patched.def
