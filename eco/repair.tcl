# state shared by the ECO's edit sessions
# start_cells: name -> master and place of every start cell; rerouted: net -> kind, for every net
# that the ECO routes; touched: nets whose wires go before the next routing pass.
source eco/sites.tcl
set touched {}
set legal_state {}

proc touch {net kind} {
    if {$net eq "NULL"} return
    set name [$net getName]
    dict set ::touched $name 1
    if {![dict exists $::rerouted $name]} { dict set ::rerouted $name $kind }
}

proc is_start {inst} {
    return [dict exists $::start_cells [$inst getName]]
}

# every cell that the start lacks, with its master and place
proc patch_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isFiller] || [is_start $inst]} continue
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# nets of new, resized or moved cells get new routes
proc touch_changed {before kind} {
    dict for {name state} [patch_state] {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { touch $net $kind }
        }
    }
}

proc destroy_touched {} {
    set count 0
    dict for {name value} $::touched {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    set ::touched {}
    return $count
}

# start cells that a step moved
# Setup repair in this tool moves a few cells even when they are held, so any start cell that a
# step moved is put back before the new cells are legalized around it.
proc moved_start {step} {
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} continue
        lassign [dict get $::start_cells $name] master place orient
        if {$place ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            lappend moved $name
            $inst setOrient $orient
            $inst setLocation {*}$place
        }
        if {[[$inst getMaster] getName] ne $master} { error "start cell $name was resized by $step" }
    }
    puts "ECO: after $step, [llength $moved] start cells moved and put back [lrange $moved 0 9]"
}

# Cells on legal places keep them, and new, resized or moved cells take the nearest free site
# clear of every routed net but their own, whose wires go.
proc legalize {} {
    destroy_touched
    set moved {}
    set own {}
    dict for {name state} [patch_state] {
        if {[dict exists $::legal_state $name] && [dict get $::legal_state $name] eq $state} continue
        set inst [$::block findInst $name]
        lappend moved $inst
        foreach iterm [$inst getITerms] { dict set own [$iterm getNet] 1 }
    }
    set wired {}
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $own $net]} { lappend wired $net }
    }
    set costs [sites::legalize $::block $wired {} $moved]
    set total 0
    set far {}
    foreach entry $costs {
        lassign $entry name cost
        set total [expr {$total + $cost}]
        if {$cost > 20 * 2720} { lappend far $entry }
    }
    set ::legal_state [patch_state]
    set dbu [$::block getDbUnitsPerMicron]
    puts [format "ECO: %d new or changed cells legalized clear of %d routed nets, %.1f um in all, %d over 20 rows, farthest %s" \
        [llength $moved] [llength $wired] [expr {double($total) / $dbu}] [llength $far] \
        [lrange [lsort -integer -decreasing -index 1 $far] 0 4]]
}

# Repairs size and buffer only the new cells and the nets that the ECO routes: every start cell
# and every held net is marked dont_touch for the repair and released after it.
proc repair_patch {setup_margin} {
    set free $::rerouted
    dict for {name state} [patch_state] {
        if {[string match spare_* $name]} continue
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set free [$net getName] 1 }
        }
    }
    foreach name [dict keys $free] {
        if {[string match spare_* $name]} { dict unset free $name }
    }
    set held_insts {}
    foreach inst [$::block getInsts] {
        if {[is_start $inst] || [string match spare_* [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend held_insts $inst
        }
    }
    foreach net [$::block getNets] {
        if {![dict exists $free [$net getName]] && ![$net isSpecial]} { $net setDoNotTouch 1 }
    }
    set before [patch_state]
    repair_design -slew_margin 10 -cap_margin 10
    repair_scan_enable
    moved_start "repair_design"
    repair_timing -setup -setup_margin $setup_margin
    moved_start "setup repair"
    repair_timing -hold -hold_margin 0.05
    moved_start "hold repair"
    foreach inst $held_insts { $inst setDoNotTouch 0 }
    foreach net [$::block getNets] { $net setDoNotTouch 0 }
    touch_changed $before repair
    legalize
    touch_changed $before repair
}

# parasitics from the extraction rules, slow scenes with the maximum rules as sign-off does; the
# files go once read (each pair is about 340 MB), unless KEEP asks for them or ECO_KEEP_ROUNDS=1
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
proc extract {name {keep 0}} {
    if {[info exists ::env(ECO_KEEP_ROUNDS)] && $::env(ECO_KEEP_ROUNDS) == 1} { set keep 1 }
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $::rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $::env(FLOW_DIR)/${name}_$corner.spef
        foreach mode {func shift} { read_spef -corner ${mode}_$corner $::env(FLOW_DIR)/${name}_$corner.spef }
        if {!$keep} { file delete $::env(FLOW_DIR)/${name}_$corner.spef }
    }
}

# a layout written as DEF, read with the flow's libraries, constraints and scenes
proc load_def {path} {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $::env(KIT_DIR)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
    read_def $path
    rename ::read_db ::read_db_from_file
    proc ::read_db {args} {}
    uplevel #0 {
        set previous [file rootname [file tail $::env(FLOW_DIR)]]
        set clock_tree_built 1
        source flow/load.tcl
    }
    rename ::read_db {}
    rename ::read_db_from_file ::read_db
}

# the nets that the routing session routes: those without wires; and every changed net's kind
proc write_lists {} {
    if {![info exists ::start_nets]} { uplevel #0 [list source $::env(FLOW_DIR)/reports/start_nets.tcl] }
    set channel [open $::env(FLOW_DIR)/reports/changed_nets.txt w]
    foreach name [lsort [dict keys $::rerouted]] {
        if {[$::block findNet $name] eq "NULL"} continue
        set kind [expr {[dict exists $::start_nets $name] ? [dict get $::rerouted $name] : "created"}]
        puts $channel "[string map {\\ {}} $name] $kind"
    }
    close $channel
    set route {}
    foreach name [dict keys $::rerouted] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] eq "NULL"} { lappend route $name }
    }
    set channel [open $::env(FLOW_DIR)/reports/route_nets.tcl w]
    puts $channel "set route_nets [list [lsort $route]]"
    puts $channel "set rerouted [list $::rerouted]"
    close $channel
    return [llength $route]
}
