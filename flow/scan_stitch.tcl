set previous 3_global_place
source flow/load.tcl

set core_chains 8
set band 20.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# clock domains
# A flop belongs to the clock port that its clock pin traces back to, through buffers and gates.
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set next [$iterm getNet]; break }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set domain {}
foreach inst $flops {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {clk hclk}} { error "[$inst getName] is clocked from '$port'" }
    dict set domain $inst $port
}

# The first stage of a synchronizer takes a foreign or constant value, and no chain may end on it.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match *conb* $master]} { return 1 }
        if {[dict exists $::domain $driver] && [dict get $::domain $driver] ne [dict get $::domain $inst]} { return 1 }
    }
    return 0
}

# Flops are ordered up the west half of a slab and down its east half, in bands of 20 um
# that run alternately east and west, so that each chain starts and ends near the pins.
proc snake {insts} {
    set points [lmap inst $insts {
        set box [$inst getBBox]
        list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    }]
    set points [lsort -real -index 1 $points]
    set half [expr {[llength $points] / 2}]
    set order {}
    foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {1 -1} {
        set keyed [lmap point $part {
            lassign $point inst x y
            set row [expr {int(floor($y / $::band))}]
            list $inst [expr {$direction * $row}] [expr {($row % 2 ? -1 : 1) * $x}]
        }]
        foreach point [lsort -integer -index 1 [lsort -real -index 2 $keyed]] { lappend order [lindex $point 0] }
    }
    return $order
}

proc chain_end_away_from_first_stage {chain} {
    for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
        if {![first_stage [lindex $chain $k]]} break
    }
    if {$k < 0} { error "every flop of a chain is a first stage" }
    set last [lindex $chain $k]
    return [concat [lreplace $chain $k $k] [list $last]]
}

proc q_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc stitch {index chain} {
    [[lindex $chain 0] findITerm SCD] connect [$::block findNet scan_in\[$index\]]
    for {set k 1} {$k < [llength $chain]} {incr k} {
        [[lindex $chain $k] findITerm SCD] connect [q_net [lindex $chain [expr {$k - 1}]]]
    }
    # scan outputs leave synthesis as buffers of a constant, which now take the last flop
    set out [$::block findNet scan_out\[$index\]]
    set buffer ""
    foreach iterm [$out getITerms] { if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] } }
    if {$buffer eq "" || [$buffer findITerm A] eq "NULL"} { error "scan_out\[$index\] has no buffer to take the chain" }
    set input [$buffer findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect [q_net [lindex $chain end]]
    if {[llength [$tie getITerms]] == 1} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
    } elseif {[llength [$tie getITerms]] == 0} {
        odb::dbNet_destroy $tie
    }
    puts "chain $index: [llength $chain] flops"
}

# core chains
# Slabs of equal flop count, west to east, keep the eight chains balanced.
set core_flops [lmap inst $flops { expr {[dict get $domain $inst] eq "clk" ? $inst : [continue]} }]
set fabric_flops [lmap inst $flops { expr {[dict get $domain $inst] eq "hclk" ? $inst : [continue]} }]
set by_x [lsort -real -index 1 [lmap inst $core_flops {
    set box [$inst getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}]
}]]
set count [llength $by_x]
for {set index 0} {$index < $core_chains} {incr index} {
    set first [expr {$index * $count / $core_chains}]
    set last [expr {($index + 1) * $count / $core_chains - 1}]
    set slab [lmap point [lrange $by_x $first $last] { lindex $point 0 }]
    stitch $index [chain_end_away_from_first_stage [snake $slab]]
}

# fabric chain
stitch $core_chains [chain_end_away_from_first_stage [snake $fabric_flops]]

write_db $::env(FLOW_DIR)/4_scan_stitch.odb
write_def $::env(FLOW_DIR)/4_scan_stitch.def
