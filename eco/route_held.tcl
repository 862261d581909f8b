# routing of the changed nets only, around the start's wires
# The router moves neighbouring wires and clock trunks whatever their wire type, so every held
# net becomes a special net here, with its wires as special wires, which the router only avoids.
# This session's database is scratch: only the changed nets' wiring and any diodes leave it.
source eco/repair.tcl
load_def $::env(ROUTE_IN)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/reports/route_nets.tcl
source $::env(FLOW_DIR)/reports/start_cells.tcl
set protected {}
foreach name [split [string trim [read [open $::env(FLOW_DIR)/reports/protected_nets.txt]]] \n] { dict set protected $name 1 }

# Nets that earlier rounds routed (changed nets and released ones) go back to the router with the
# new ones, from their wires, which it loads and moves only to make way. Held like start nets,
# they left the router no way through the crowded gcells, and it gave up after 1,763 violations.
set route {}
foreach name $route_nets { dict set route [string map {\\ {}} $name] 1 }
set own {}
foreach name [dict keys $rerouted] { dict set own [string map {\\ {}} $name] 1 }
foreach line [split [read [open $::env(FLOW_DIR)/reports/released_nets.txt]] \n] {
    if {[llength $line]} { dict set own [lindex $line 0] 1 }
}
set held {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set plain [string map {\\ {}} [$net getName]]
    if {[$net isSpecial] || [dict exists $route $plain] || [dict exists $own $plain]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set origin [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
# With ECO_KEEP_OUT=1, rings of blockage keep new wires at the tree's non-default spacing from the
# held clock wires that carry it (eco/keep_out.tcl). Off in the release: with it, the repair
# rounds diverged (record 15, attempt 10).
set blockages {}
if {[info exists ::env(ECO_KEEP_OUT)] && $::env(ECO_KEEP_OUT) == 1} {
    source eco/keep_out.tcl
    set blockages [keep_out_rings]
}

set routed 0
foreach name $route_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { error "changed net $name came with wires" }
    incr routed
}
puts "ECO: $routed changed nets to route, [expr {[dict size $own] - $routed}] of earlier rounds that the router may move, [llength $held] start nets held as special nets"

# A held net goes back to the router only when a changed net cannot be routed beside it, and
# never a clock net or a net of the start's worst paths.
set released {}
proc release {net reason} {
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
    dict set ::released [$net getName] $reason
    set index [lsearch -exact $::held $net]
    set ::held [lreplace $::held $index $index]
}

# the router's violations: the nets of each, and its box and layer
proc markers {report} {
    set found {}
    if {![file exists $report]} { return $found }
    set nets {}
    foreach line [split [read [open $report]] \n] {
        if {[regexp {srcs:\s*(.*)$} $line -> sources]} {
            set nets {}
            foreach source $sources {
                if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
            lappend found [list $nets [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * 1000)} }] $layer]
        }
    }
    return $found
}

# Held nets that a violation names go back to the router, unless they are clock nets or on the
# worst paths. Where it names only nets being routed, the held net nearest its box on its layer
# goes back, and of those as near the one with fewest shapes.
proc release_for {report pass} {
    set count 0
    set crowded {}
    foreach marker [markers $report] {
        lassign $marker nets box layer
        set named 0
        foreach name $nets {
            set net [$::block findNet $name]
            if {$net eq "NULL" || ![$net isSpecial] || [lsearch -exact $::held $net] < 0} continue
            set named 1
            if {[$net getSigType] ne "SIGNAL" || [dict exists $::protected $name]} {
                puts "ECO: held net $name meets a changed net, but it is a clock net or on a worst path, so it stays"
                continue
            }
            release $net "a violation with a changed net in routing pass $pass"
            incr count
        }
        if {!$named} { lappend crowded [list $box $layer] }
    }
    if {![llength $crowded]} { return $count }

    # Candidates are searched within 0.2, 1 and 3 um of the box, nearest first.
    set grid 5000
    set reach 3000
    set buckets {}
    set index 0
    foreach entry $crowded {
        lassign [lindex $entry 0] x0 y0 x1 y1
        for {set gx [expr {($x0 - $reach) / $grid}]} {$gx <= ($x1 + $reach) / $grid} {incr gx} {
            for {set gy [expr {($y0 - $reach) / $grid}]} {$gy <= ($y1 + $reach) / $grid} {incr gy} {
                dict lappend buckets "$gx $gy" $index
            }
        }
        incr index
    }
    set choice {}
    foreach net $::held {
        if {[$net getSigType] ne "SIGNAL" || [dict exists $::protected [$net getName]]} continue
        set shapes 0
        set hits {}
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                incr shapes
                set x0 [$box xMin]
                set y0 [$box yMin]
                set x1 [$box xMax]
                set y1 [$box yMax]
                for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
                    for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
                        if {![dict exists $buckets "$gx $gy"]} continue
                        foreach marker [dict get $buckets "$gx $gy"] {
                            lassign [lindex $crowded $marker] mbox layer
                            lassign $mbox mx0 my0 mx1 my1
                            set gap [expr {max($mx0 - $x1, $x0 - $mx1, $my0 - $y1, $y0 - $my1, 0)}]
                            if {$gap > $reach} continue
                            if {[$box isVia]} {
                                set via [$box getTechVia]
                                if {$via eq "NULL"} { set via [$box getBlockVia] }
                                if {[[$via getBottomLayer] getName] ne $layer && [[$via getTopLayer] getName] ne $layer} continue
                            } elseif {[[$box getTechLayer] getName] ne $layer} continue
                            set tier [expr {$gap <= 200 ? 0 : ($gap <= 1000 ? 1 : 2)}]
                            if {![dict exists $hits $marker] || [dict get $hits $marker] > $tier} { dict set hits $marker $tier }
                        }
                    }
                }
            }
        }
        dict for {marker tier} $hits {
            set rank [list $tier $shapes]
            if {![dict exists $choice $marker] || [lindex [dict get $choice $marker] 1] > $tier
                    || ([lindex [dict get $choice $marker] 1] == $tier && [lindex [dict get $choice $marker] 2] > $shapes)} {
                dict set choice $marker [list $net $tier $shapes]
            }
        }
    }
    foreach marker [dict keys $choice] {
        lassign [dict get $choice $marker] net tier
        if {[lsearch -exact $::held $net] < 0} continue
        set reach [lindex {0.2 1 3} $tier]
        release $net "the nearest held net, within $reach um, to a violation between changed nets in routing pass $pass"
        incr count
    }
    return $count
}

# Global routing weighs each changed net by its slack, on wires estimated from placement, so that
# the critical ones get the short ways through crowded gcells. Without timing a two-pin net of
# the patch took 487 um for 60 um of distance.
estimate_parasitics -placement
source flow/routing_layers.tcl
set drc $::env(FLOW_DIR)/reports/eco_drc.rpt
set antenna $::env(FLOW_DIR)/reports/eco_antenna.rpt
# routed nets other than those of the cells given, whose wires go if the cells move
proc wired_nets {insts} {
    set own {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] { dict set own [$iterm getNet] 1 }
    }
    set wired {}
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $own $net]} { lappend wired $net }
    }
    return $wired
}

# The router cures antenna violations with metal bridges alone. Diodes that repair adds for the
# rest must also sit clear of held wires.
proc new_diodes {} {
    set new {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]] && [string match *diode* [[$inst getMaster] getName]] \
                && [lsearch -exact $::diodes [$inst getName]] < 0} {
            lappend new $inst
            lappend ::diodes [$inst getName]
        }
    }
    return $new
}

set diodes {}
set full_route 1
set violations -1
set antennas -1
for {set pass 1} {$pass <= 6} {incr pass} {
    if {$full_route} { global_route -allow_congestion -congestion_report_file $::env(FLOW_DIR)/reports/eco_congestion.rpt }
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas -output_drc $drc -verbose 1
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $antenna]
    puts "ECO: pass $pass, $violations routing violations, $antennas antenna violations"
    if {$violations == 0 && $antennas == 0} break
    set full_route 0

    # held nets that block a changed net
    if {$violations > 0} {
        set count [release_for $drc $pass]
        puts "ECO: $count held nets released after pass $pass, [dict size $::released] in this round"
        if {[dict size $::released] > 100} { error "over 100 held nets released: the changed nets do not fit around the start's wires" }
        if {$count > 0} {
            set full_route 1
            continue
        }
        if {$antennas == 0} break
    }

    # diodes, on sites clear of the held wires
    global_route -start_incremental
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    set new [new_diodes]
    sites::legalize $block [wired_nets $new] $held $new
    foreach inst $new {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    global_route -end_incremental
    puts "ECO: [llength $new] diodes placed"
}
if {$violations != 0 || $antennas != 0} { error "the changed nets do not route clean: $violations routing and $antennas antenna violations" }

set channel [open $::env(FLOW_DIR)/reports/released_nets.txt a]
dict for {name reason} $released { puts $channel "[string map {\\ {}} $name] $reason" }
close $channel
set channel [open $::env(FLOW_DIR)/reports/diodes.txt w]
puts $channel [join $diodes \n]
close $channel

# The held nets leave as unrouted nets, which the splice passes over, and the blockages go.
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
foreach net $held {
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
}
write_def $::env(ROUTE_OUT)
