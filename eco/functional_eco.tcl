set previous start
set clock_tree_built 1
source flow/load.tcl
source $::env(ECO_DIR)/patch/patch.tcl

set db [ord::get_db]
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
proc extract {name} {
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $::rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $::env(FLOW_DIR)/${name}_$corner.spef
        foreach mode {func shift} { read_spef -corner ${mode}_$corner $::env(FLOW_DIR)/${name}_$corner.spef }
    }
}

# timing of the start
extract start
report_scenes
report_stage "start, extracted"
foreach corner {slow fast} check {max min} {
    report_checks -path_delay $check -scene func_$corner -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap} -digits 3 > $::env(FLOW_DIR)/reports/paths_start_$corner.rpt
}

# Nets of the start's paths that have little setup slack to spare are routed first and give way
# last, so that the router does not move their wires to make room for the patch.
set protected {}
foreach scene {func_slow shift_slow} {
    foreach path [find_timing_paths -path_delay max -scene $scene -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.8] {
        foreach point [get_property $path points] {
            set net [get_nets -quiet -of_objects [get_property $point pin]]
            if {$net ne ""} { dict set protected [get_full_name $net] 1 }
        }
    }
}
set protected [dict keys $protected]
puts "ECO: [llength $protected] nets of start paths within 0.8 ns of failing are routed first"

set start_cells {}
set start_plain {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    dict set start_plain [string map {\\ {}} [$inst getName]] 1
}

remove_fillers
source flow/routing_layers.tcl
global_route -start_incremental

# nets whose pins change, and nets that the patch creates
set touched {}
set rerouted {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
        dict set ::rerouted [$net getName] 1
    }
}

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
    touch $net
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
        touch $net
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
    touch $old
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
                touch $input
                lappend swept_nets $input
            }
        }
        lappend removed_cells [$driver getName]
        set box [$driver getBBox]
        lappend removed_boxes [list [$driver getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbInst_destroy $driver
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
puts "ECO: [llength $patch_insts] cells added, [llength $removed_cells] cells swept"

# the swept cells, as the frozen placement check's exceptions
set channel [open $::env(FLOW_DIR)/reports/swept.toml w]
puts $channel "# written by the ECO stage (eco/functional_eco.tcl): the start cells that the patch left dead"
puts $channel "\[frozen\]"
puts $channel "reason = \"the ECO sweeps the start cells that only the replaced logic of the counters and the access error read\""
puts $channel "except = \["
foreach name [lsort $removed_cells] { puts $channel "  \"[string map {\\ {}} $name]\"," }
puts $channel "\]"
close $channel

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
    touch $branch
}
puts "ECO: $isolated start nets feed the patch through a buffer"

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
# The configuration read mux sits among the counters, and its paths lost up to 0.6 ns where the
# router moved its wires to make room for the patch. Bins that hold its cells take no patch cell.
set reserved {}
set read_paths [find_timing_paths -path_delay max -scene func_slow -to [get_pins u_config.access_read_data*/D] \
    -group_path_count 64 -endpoint_path_count 1 -slack_max 0.8]
foreach path $read_paths {
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} continue
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL"} continue
        lassign [$inst getLocation] x y
        dict set reserved "[expr {($x - $core_x) / $bin}] [expr {($y - $core_y) / $bin}]" 1
    }
}
puts "ECO: [dict size $reserved] bins hold the read mux's cells of [llength $read_paths] paths"
proc room {column row} {
    set key "$column $row"
    if {[dict exists $::reserved $key]} { return -1 }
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

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $patch_insts $inst] < 0 && ![dict exists $isolation_insts $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# start cells that a step moved
# Setup repair in this tool moves a few cells even when they are held, so any start cell that a
# step moved is put back, and the legalizer then clears the patch's cells away from it.
proc moved_start {step} {
    set moved {}
    foreach inst $::locked {
        set name [$inst getName]
        set place [lindex [dict get $::start_cells $name] 1]
        if {$place ne [$inst getLocation]} {
            lappend moved $name
            $inst setLocation {*}$place
        }
    }
    puts "ECO: after $step, [llength $moved] start cells moved and put back [lrange $moved 0 9]"
}

proc legalize {} {
    foreach inst $::locked { $inst setPlacementStatus LOCKED }
    detailed_placement
    foreach inst $::locked { $inst setPlacementStatus PLACED }
    moved_start "legalization"
}

# the patch: every cell that the start lacks, with its master and place
proc patch_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]]} {
            dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
    }
    return $state
}

# nets of new, resized or moved patch cells get new routes
proc touch_changed {before} {
    dict for {name state} [patch_state] {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        foreach iterm [[$::block findInst $name] getITerms] { touch [$iterm getNet] }
    }
}
proc reroute {} {
    dict for {name value} $::touched {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO: [dict size $::touched] nets routed again"
    set ::touched {}
    global_route -end_incremental
}

# Repairs size and buffer only the patch's cells, and may buffer the nets that the ECO or the
# router routed again: every start cell is held in size and place, and every other net is held.
# The router moves neighbouring wires to make room, and that alone took the configuration read
# paths to -0.09 ns and a scan enable net over its slew limit at sign-off.
set router_moved {}
proc wire_lengths {} {
    set lengths {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { dict set lengths [$net getName] [$wire getLength] }
    }
    return $lengths
}
proc note_router_moves {before} {
    set moved 0
    dict for {name length} [wire_lengths] {
        if {[dict exists $before $name] && [dict get $before $name] != $length && ![dict exists $::rerouted $name]} {
            dict set ::router_moved $name 1
            incr moved
        }
    }
    puts "ECO: the router moved the wires of $moved more nets"
}

proc repair_patch {setup_margin} {
    set free [dict merge $::rerouted $::router_moved]
    dict for {name state} [patch_state] {
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set free [$net getName] 1 }
        }
    }
    foreach inst $::locked { $inst setDoNotTouch 1 }
    foreach net [$::block getNets] {
        if {![dict exists $free [$net getName]] && ![$net isSpecial]} { $net setDoNotTouch 1 }
    }
    set before [patch_state]
    foreach inst $::locked { $inst setPlacementStatus LOCKED }
    repair_design -slew_margin 10 -cap_margin 10
    repair_scan_enable
    moved_start "repair_design"
    repair_timing -setup -setup_margin $setup_margin
    moved_start "setup repair"
    repair_timing -hold -hold_margin 0.05
    moved_start "hold repair"
    foreach inst $::locked {
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
    }
    foreach net [$::block getNets] { $net setDoNotTouch 0 }
    legalize
    touch_changed $before
}

proc route_patch {} {
    set lengths [wire_lengths]
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -first_nets $::protected \
        -output_drc $::env(FLOW_DIR)/reports/eco_drc.rpt -verbose 1

    # Rerouted long nets can break the antenna rule again, so diodes and routes are repeated
    # until both are clean, three rounds at most.
    for {set round 1} {$round <= 3} {incr round} {
        set violations [detailed_route_num_drvs]
        set antennas [check_antennas -report_file $::env(FLOW_DIR)/reports/eco_antenna.rpt]
        puts "ECO: round $round, $violations routing violations, $antennas antenna violations"
        if {$violations == 0 && $antennas == 0} break
        if {$antennas > 0} {
            global_route -start_incremental
            set before [patch_state]
            repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
            legalize
            touch_changed $before
            reroute
        }
        detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -first_nets $::protected \
            -output_drc $::env(FLOW_DIR)/reports/eco_drc.rpt -verbose 1
    }
    note_router_moves $lengths
}

# global routes of the patch, then repairs on them
legalize
global_connect
foreach inst $patch_insts {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
reroute
estimate_parasitics -global_routing
report_stage "patched, global routes"
global_route -start_incremental
repair_patch 0.2
reroute
estimate_parasitics -global_routing
report_stage "patched and repaired, global routes"
route_patch

# repairs on extracted parasitics, while any slack is short of its margin
foreach round {1 2 3} {
    extract eco
    report_scenes
    report_stage "patched, routed, extracted"
    set short 0
    foreach scene {func_slow shift_slow} {
        if {[worst_slack -max -scene $scene] < 0.0} { set short 1 }
    }
    set misses 0
    foreach mode {func shift} {
        set_mode $mode
        incr misses [sta::max_slew_violation_count]
        incr misses [sta::max_capacitance_violation_count]
    }
    set_mode func
    puts "ECO: $misses slew and capacitance misses"
    if {$misses > 0} { set short 1 }
    foreach scene {func_fast shift_fast} {
        if {[worst_slack -min -scene $scene] < 0.05} { set short 1 }
    }
    if {!$short} break
    global_route -start_incremental
    repair_patch 0.0
    reroute
    route_patch
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

extract eco
report_scenes
report_stage "patched, extracted"
foreach corner {slow fast} check {max min} {
    report_checks -path_delay $check -scene func_$corner -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap} -digits 3 > $::env(FLOW_DIR)/reports/paths_eco_$corner.rpt
}
set patch 0
dict for {name state} [patch_state] {
    if {![string match *__fill_* [lindex $state 0]]} { incr patch }
}
puts "ECO: $patch cells in the patch, [llength $removed_cells] start cells swept"

# the patch's cells and the swept ones, for the record and the picture
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(FLOW_DIR)/reports/patch_cells.txt w]
dict for {name state} [patch_state] {
    if {[string match *__fill_* [lindex $state 0]]} continue
    set box [[$block findInst $name] getBBox]
    puts $channel [format "added %s %s %.3f %.3f %.3f %.3f" $name [lindex $state 0] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
foreach entry $removed_boxes {
    lassign $entry name master x0 y0 x1 y1
    puts $channel [format "removed %s %s %.3f %.3f %.3f %.3f" $name $master \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
close $channel
set channel [open $::env(FLOW_DIR)/reports/rerouted_nets.txt w]
dict for {name value} [dict merge $rerouted $router_moved] {
    if {[$block findNet $name] ne "NULL" && ![string match eco_* $name]} { puts $channel $name }
}
close $channel
set channel [open $::env(FLOW_DIR)/reports/loaded_cells.txt w]
puts $channel [join [dict keys $loaded] \n]
close $channel

# The hand-off steps read the final database under the flow's name for it.
write_db $::env(FLOW_DIR)/eco.odb
write_db $::env(FLOW_DIR)/11_eco.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v
