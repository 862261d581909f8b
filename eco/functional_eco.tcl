set previous start
set clock_tree_built 1
source flow/load.tcl
source $::env(ECO_DIR)/patch/patch.tcl
source eco/repair.tcl

set db [ord::get_db]

# timing of the start
extract start
report_scenes
report_stage "start, extracted"
foreach corner {slow fast} check {max min} {
    report_checks -path_delay $check -scene func_$corner -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap} -digits 3 > $::env(FLOW_DIR)/reports/paths_start_$corner.rpt
}

# nets of the start's 200 worst setup and hold paths in each scene, which the routing session
# never releases to make room for a changed net
set protected {}
foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach check {max min} {
        foreach path [find_timing_paths -path_delay $check -scene $scene -group_path_count 200 -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set net [get_nets -quiet -of_objects [get_property $point pin]]
                if {$net ne ""} { dict set protected [get_full_name $net] 1 }
            }
        }
    }
}
set channel [open $::env(FLOW_DIR)/reports/protected_nets.txt w]
puts $channel [join [lsort [dict keys $protected]] \n]
close $channel
puts "ECO: [dict size $protected] nets on the start's 200 worst setup and hold paths of each scene"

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
set rerouted {}

remove_fillers
source flow/routing_layers.tcl
global_route -start_incremental

# sources: register, clock gate and macro outputs, or input ports, which the patch reads
# An input port is read after its port buffer, as the rest of the block reads it.
proc source_net {key} {
    set slash [string last / $key]
    if {$slash > 0} {
        set inst [$::block findInst [string range $key 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $key [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block "eco_[$inst getName]_[[$iterm getMTerm] getName]"]
            $iterm connect $net
        }
        return $net
    }
    set net [[$::block findBTerm $key] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match *__buf_* [[$buffer getMaster] getName]]} {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} { return [$iterm getNet] }
            }
        }
    }
    return $net
}

# the patch's nets, each source mapped to the database's net
set nets {}
set source_nets {}
foreach {name key} $patch_sources {
    set net [source_net $key]
    dict set nets $name $net
    dict set source_nets [$net getName] $net
    touch $net read
}
set loaded {}
dict for {name net} $source_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set loaded [[$iterm getInst] getName] 1 }
    }
}

proc patch_net {name} {
    if {![dict exists $::nets $name]} {
        dict set ::nets $name [odb::dbNet_create $::block "eco_$name"]
    }
    return [dict get $::nets $name]
}

# the patch's cells
set patch_insts {}
foreach cell $patch_cells {
    lassign $cell name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco_$name"]
    lappend patch_insts $inst
    foreach {pin net_name} $connections {
        set net [patch_net $net_name]
        [$inst findITerm $pin] connect $net
        touch $net created
    }
}

# end points move to the patch, and their old nets are swept from the end point back
set swept_nets {}
foreach {point net_name} $patch_endpoints {
    set slash [string last / $point]
    if {$slash > 0} {
        set inst [$block findInst [string range $point 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $point [expr {$slash + 1}] end]]
    } else {
        error "an output port as end point is not handled: $point"
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $net_name]
    touch $old endpoint
    lappend swept_nets $old
}

set removed_cells {}
set removed_boxes {}
while {[llength $swept_nets]} {
    set net [lindex $swept_nets 0]
    set swept_nets [lrange $swept_nets 1 end]
    if {[catch {$net getName}]} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    if {$driver ne "NULL"} {
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} {
                touch $input swept
                lappend swept_nets $input
            }
        }
        lappend removed_cells [$driver getName]
        set box [$driver getBBox]
        lappend removed_boxes [list [$driver getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbInst_destroy $driver
    }
    dict unset touched [$net getName]
    dict unset rerouted [$net getName]
    odb::dbNet_destroy $net
}
puts "ECO: [llength $patch_insts] cells added, [llength $removed_cells] cells swept"


# A start net that the patch reads feeds the patch through a buffer of its own beside the
# driver, so that the start's paths on that net see one short branch and not the patch's wires.
# Without these the configuration read paths lost up to 0.64 ns at sign-off.
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set isolated 0
set isolation_insts {}
dict for {name net} $source_nets {
    if {[catch {$net getName}]} continue
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal] && [lsearch -exact $patch_insts [$iterm getInst]] >= 0} {
            lappend loads $iterm
        }
    }
    if {$driver eq "NULL" || [llength $loads] == 0} continue
    set buffer [odb::dbInst_create $block $buffer_master "eco_isolate_$isolated"]
    set branch [odb::dbNet_create $block "eco_isolated_$isolated"]
    incr isolated
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set isolation_insts $buffer 1
    touch $branch created
}
puts "ECO: $isolated start nets feed the patch through a buffer"


# spare cells
# Groups sit on a regular grid of 9 by 3 points over the standard-cell area, the core below the
# upper macro rows, less the points in the link queue macros' channel keep-out, which leaves 24.
# The tie cell holds every spare input low and the flop's reset inactive.
set spare_kinds {
    inv0 sky130_fd_sc_hd__inv_1 inv1 sky130_fd_sc_hd__inv_1
    nand0 sky130_fd_sc_hd__nand2_1 nand1 sky130_fd_sc_hd__nand2_1
    nor0 sky130_fd_sc_hd__nor2_1 nor1 sky130_fd_sc_hd__nor2_1
    aoi sky130_fd_sc_hd__a21oi_1 oai sky130_fd_sc_hd__o21ai_0
    mux sky130_fd_sc_hd__mux2_1 flop sky130_fd_sc_hd__sdfrtp_1
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cell_top [$core yMax]
foreach keepout $keepouts {
    if {[lindex $keepout 2] - [lindex $keepout 0] > ([$core xMax] - [$core xMin]) / 2} {
        set cell_top [expr {min($cell_top, [lindex $keepout 1])}]
    }
}
set spare_x [expr {([$core xMax] - [$core xMin]) / 9.0}]
set spare_y [expr {($cell_top - [$core yMin]) / 3.0}]
puts [format "ECO: spare grid pitch %.1f um by %.1f um" [expr {$spare_x / $dbu}] [expr {$spare_y / $dbu}]]
set group 0
set spare_insts {}
for {set row 0} {$row < 3} {incr row} {
    for {set column 0} {$column < 9} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $spare_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $spare_y)}]
        set inside 0
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1 }
        }
        if {$inside} continue
        set prefix [format "spare_%02d" $group]
        set low [odb::dbNet_create $block ${prefix}_lo]
        set high [odb::dbNet_create $block ${prefix}_hi]
        set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${prefix}_tie]
        [$tie findITerm LO] connect $low
        [$tie findITerm HI] connect $high
        set members [list $tie]
        foreach {kind master} $spare_kinds {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                $iterm connect [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? $high : $low}]
            }
            lappend members $inst
        }
        foreach inst [lreverse $members] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend spare_insts $inst
        }
        touch $low created
        touch $high created
        incr group
    }
}
puts "ECO: $group spare groups of [expr {[llength $spare_kinds] / 2}] cells and a tie cell"

# A start net whose pins are unchanged keeps its wires.
set kept 0
dict for {name kind} $rerouted {
    set net [$block findNet $name]
    if {$net ne "NULL" && [dict exists $start_pins $name] && [dict get $start_pins $name] eq [pin_set $net]} {
        dict unset rerouted $name
        dict unset touched $name
        incr kept
    }
}
puts "ECO: $kept start nets that the patch touched keep their pins and wires"

# places
# Each new cell starts at the mean of the centers of the nets that it connects, each center taken
# over the net's placed pins, so that a wide net such as a write select does not pull every cell
# to the middle of the counters. Cells placed in a pass count in the next.
foreach pass {1 2 3 4} {
    foreach inst $patch_insts {
        set x 0.0
        set y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set net_x 0.0
            set net_y 0.0
            set pins 0
            foreach other [$net getITerms] {
                set owner [$other getInst]
                if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} continue
                lassign [$owner getLocation] ox oy
                set net_x [expr {$net_x + $ox}]
                set net_y [expr {$net_y + $oy}]
                incr pins
            }
            if {$pins > 0} {
                set x [expr {$x + $net_x / $pins}]
                set y [expr {$y + $net_y / $pins}]
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
            $inst setPlacementStatus PLACED
        }
    }
}

set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set bin [expr {10 * $row_height}]
set core_x [$core xMin]
set core_y [$core yMin]
set columns [expr {([$core xMax] - $core_x) / $bin}]
set rows [expr {([$core yMax] - $core_y) / $bin}]
set used {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $patch_insts $inst] >= 0} continue
    set box [$inst getBBox]
    for {set column [expr {max(0, ([$box xMin] - $core_x) / $bin)}]} {$column <= min($columns - 1, ([$box xMax] - $core_x - 1) / $bin)} {incr column} {
        for {set row [expr {max(0, ([$box yMin] - $core_y) / $bin)}]} {$row <= min($rows - 1, ([$box yMax] - $core_y - 1) / $bin)} {incr row} {
            set left [expr {max([$box xMin], $core_x + $column * $bin)}]
            set right [expr {min([$box xMax], $core_x + ($column + 1) * $bin)}]
            set bottom [expr {max([$box yMin], $core_y + $row * $bin)}]
            set top [expr {min([$box yMax], $core_y + ($row + 1) * $bin)}]
            dict incr used "$column $row" [expr {($right - $left) * ($top - $bottom)}]
        }
    }
}
proc room {column row} {
    set key "$column $row"
    set taken [expr {[dict exists $::used $key] ? [dict get $::used $key] : 0}]
    set patch [expr {[dict exists $::patch_used $key] ? [dict get $::patch_used $key] : 0}]
    return [expr {($::bin * $::bin - $taken) / 4.0 - $patch}]
}
set patch_used {}
set moved 0
foreach inst $patch_insts {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    lassign [$inst getLocation] x y
    set home_column [expr {min($columns - 1, max(0, ($x - $core_x) / $bin))}]
    set home_row [expr {min($rows - 1, max(0, ($y - $core_y) / $bin))}]
    set found 0
    for {set ring 0} {$ring < 40 && !$found} {incr ring} {
        set best {}
        for {set column [expr {$home_column - $ring}]} {$column <= $home_column + $ring} {incr column} {
            for {set row [expr {$home_row - $ring}]} {$row <= $home_row + $ring} {incr row} {
                if {max(abs($column - $home_column), abs($row - $home_row)) != $ring} continue
                if {$column < 0 || $row < 0 || $column >= $columns || $row >= $rows} continue
                if {[room $column $row] < $area} continue
                set distance [expr {hypot($column - $home_column, $row - $home_row)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $column $row] }
            }
        }
        if {$best ne ""} {
            lassign $best distance column row
            dict incr patch_used "$column $row" $area
            if {$column != $home_column || $row != $home_row} {
                incr moved
                $inst setLocation [expr {$core_x + $column * $bin + $bin / 2}] [expr {$core_y + $row * $bin + $bin / 2}]
            }
            set found 1
        }
    }
}
puts "ECO: $moved of [llength $patch_insts] new cells spread to other bins, [dict size $patch_used] bins used"


# global routes of the patch, then repairs on them
legalize
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_stage "patched, global routes"
global_route -start_incremental
repair_patch 0.2
destroy_touched
global_route -end_incremental
estimate_parasitics -global_routing
report_stage "patched and repaired, global routes"
report_checks -path_delay max -scene func_slow -group_path_count 5 -endpoint_path_count 1 -fields {cap} -digits 3 \
    > $::env(FLOW_DIR)/reports/paths_repaired.rpt

# the database as the routing session takes it, with every changed net unrouted
destroy_touched
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { error "changed net $name still has wires" }
}
set channel [open $::env(FLOW_DIR)/reports/start_cells.tcl w]
puts $channel "set start_cells [list $start_cells]"
close $channel
set start_nets [dict map {name pins} $start_pins { expr 1 }]
set channel [open $::env(FLOW_DIR)/reports/start_nets.tcl w]
puts $channel "set start_nets [list $start_nets]"
close $channel
set count [write_lists]

# the swept cells and the spare flops, as exceptions of the frozen check
set channel [open $::env(FLOW_DIR)/reports/swept.toml w]
puts $channel "# written by the ECO stage (eco/functional_eco.tcl): the start cells that the patch left dead, and the spare flops"
puts $channel "\[frozen\]"
puts $channel "reason = \"the ECO sweeps the start cells that only the replaced logic of the counters and the access error read, and adds spare flops, which sit off the clock tree with their clock tied low\""
puts $channel "except = \["
foreach name [lsort $removed_cells] { puts $channel "  \"[string map {\\ {}} $name]\"," }
foreach inst $spare_insts {
    if {[[$inst getMaster] isSequential]} { puts $channel "  \"[$inst getName]\"," }
}
puts $channel "\]"
close $channel

# the swept cells' places and the start cells that the patch reads, for the record
set channel [open $::env(FLOW_DIR)/reports/removed_cells.txt w]
foreach entry $removed_boxes {
    lassign $entry name master x0 y0 x1 y1
    puts $channel [format "removed %s %s %.3f %.3f %.3f %.3f" $name $master \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
close $channel
set channel [open $::env(FLOW_DIR)/reports/loaded_cells.txt w]
puts $channel [join [dict keys $loaded] \n]
close $channel
puts "ECO: $count of [dict size $rerouted] changed nets to route, [llength $removed_cells] start cells swept"
write_def $::env(FLOW_DIR)/patched_0.def
