# the final DEF read back in a session of its own, so that the database, the netlist and every
# report describe the layout that sign-off reads
source eco/repair.tcl
load_def $::env(FLOW_DIR)/final.def
set block [ord::get_db_block]
source $::env(FLOW_DIR)/reports/start_cells.tcl
source $::env(FLOW_DIR)/reports/route_nets.tcl
set dbu [$block getDbUnitsPerMicron]

# Spare cells are dont_touch, so that no later repair sizes or removes them.
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend spares $inst
    }
}

# the final layout's parasitics stay: the macro slew check reads them
extract eco 1
report_scenes
report_stage "patched, extracted"
foreach corner {slow fast} check {max min} {
    report_checks -path_delay $check -scene func_$corner -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap} -digits 3 > $::env(FLOW_DIR)/reports/paths_eco_$corner.rpt
}

# the patch's cells and the swept ones, for the record and the picture
set patch 0
set channel [open $::env(FLOW_DIR)/reports/patch_cells.txt w]
dict for {name state} [patch_state] {
    if {[string match spare_* $name]} continue
    incr patch
    set box [[$block findInst $name] getBBox]
    puts $channel [format "added %s %s %.3f %.3f %.3f %.3f" $name [lindex $state 0] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
puts -nonewline $channel [read [open $::env(FLOW_DIR)/reports/removed_cells.txt]]
close $channel

# the spare map
set channel [open $::env(FLOW_DIR)/reports/spares.tsv w]
puts $channel "group\tcell\tmaster\tx_um\ty_um"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
    regexp {^spare_(\d+)_} [$inst getName] -> group
    lassign [$inst getLocation] x y
    puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f" $group [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $channel

# reach of the spares: the largest distance, along the rows and across them, from a standard cell
# to the middle of the nearest spare group
set centres {}
dict for {group places} [set groups [apply {{spares} {
    set groups {}
    foreach inst $spares {
        regexp {^spare_(\d+)_} [$inst getName] -> group
        dict lappend groups $group [$inst getLocation]
    }
    return $groups
}} $spares]] {
    set x 0.0
    set y 0.0
    foreach place $places {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
    }
    lappend centres [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}
# Cells in the macros' channel keep-outs are counted apart, as the grid leaves the channels out.
set keepouts [lmap blockage [$block getBlockages] { $blockage getBBox }]
set farthest {area {0 {}} channels {0 {}}}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *tapvpwrvgnd* [$master getName]]} continue
    lassign [$inst getLocation] x y
    set nearest {}
    foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    set where area
    foreach box $keepouts {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set where channels }
    }
    if {$nearest > [lindex [dict get $farthest $where] 0]} { dict set farthest $where [list $nearest [$inst getName]] }
}
foreach where {area channels} {
    lassign [dict get $farthest $where] distance name
    puts [format "ECO: %d spare groups; in the %s the farthest standard cell from its nearest group is %s, %.0f um along and across the rows" \
        [llength $centres] [expr {$where eq "area" ? "standard-cell area" : "macros' channels"}] $name [expr {$distance / $dbu}]]
}

# the changed start nets and the released ones, as the paths' comparison reads them
set channel [open $::env(FLOW_DIR)/reports/rerouted_nets.txt w]
dict for {name kind} $rerouted {
    if {$kind ne "created" && [$block findNet $name] ne "NULL"} { puts $channel [string map {\\ {}} $name] }
}
foreach line [split [read [open $::env(FLOW_DIR)/reports/released_nets.txt]] \n] {
    if {[llength $line]} { puts $channel [lindex $line 0] }
}
close $channel
puts "ECO: $patch cells in the patch, [llength $spares] spare cells"

# The hand-off steps read the final database under the flow's name for it.
write_db $::env(FLOW_DIR)/eco.odb
write_db $::env(FLOW_DIR)/11_eco.odb
write_verilog $::env(FLOW_DIR)/final.v
