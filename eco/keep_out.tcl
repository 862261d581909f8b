# keep-out rings around the held clock wires that carry a non-default rule, for the routing
# session of eco/route_held.tcl, which sources this file when ECO_KEEP_OUT=1

# Held clock nets lose their non-default rule as special nets, so the router lays new wires beside
# the trunk at the layer's own spacing, and their coupling moved every register's clock. Each held
# wire of a net that carries the rule gets a ring of blockage out to the rule's spacing, cut clear
# of every fixed shape (eco/keep_out.py): new wires then keep the rule's spacing. The rings return
# as a list of obstructions, which the session destroys before it writes its DEF.
set metals {met1 met2 met3 met4}
proc fixed_box {channel layer x0 y0 x1 y1} {
    if {$layer in $::metals} { puts $channel "shape $layer $x0 $y0 $x1 $y1" }
}
proc keep_out_rings {} {
    set tech [ord::get_db_tech]
    set dump $::env(FLOW_DIR)/keep_out.in
    set result $::env(FLOW_DIR)/keep_out.out
    set channel [open $dump w]
    foreach name $::metals { puts $channel "spacing $name [[$tech findLayer $name] getSpacing]" }
    set grid 20000
    set buckets {}
    set rules 0
    foreach net $::held {
        if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} continue
        set rule [$net getNonDefaultRule]
        incr rules
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                if {[$layer getName] ni $::metals} continue
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule eq "NULL"} { error "net [$net getName]: rule [$rule getName] has no [$layer getName] entry" }
                set margin [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
                if {$margin <= 0} continue
                puts $channel "keep [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $margin"
                for {set gx [expr {([$box xMin] - $margin) / $grid}]} {$gx <= ([$box xMax] + $margin) / $grid} {incr gx} {
                    for {set gy [expr {([$box yMin] - $margin) / $grid}]} {$gy <= ([$box yMax] + $margin) / $grid} {incr gy} {
                        dict set buckets "$gx $gy" 1
                    }
                }
            }
        }
    }
    # fixed shapes: every special net's wires and vias, the block's pins, and the pins and
    # obstructions of the cells near a ring
    foreach net [$::block getNets] {
        if {![$net isSpecial]} continue
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set origin [$via getBBox]
                    set dx [expr {[$box xMin] - [$origin xMin]}]
                    set dy [expr {[$box yMin] - [$origin yMin]}]
                    foreach cut [$via getBoxes] {
                        set layer [$cut getTechLayer]
                        if {$layer eq "NULL"} continue
                        fixed_box $channel [$layer getName] [expr {[$cut xMin] + $dx}] [expr {[$cut yMin] + $dy}] \
                            [expr {[$cut xMax] + $dx}] [expr {[$cut yMax] + $dy}]
                    }
                } else {
                    fixed_box $channel [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
    }
    foreach bterm [$::block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                fixed_box $channel [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    foreach inst [$::block getInsts] {
        set bbox [$inst getBBox]
        set near 0
        for {set gx [expr {[$bbox xMin] / $grid}]} {!$near && $gx <= [$bbox xMax] / $grid} {incr gx} {
            for {set gy [expr {[$bbox yMin] / $grid}]} {$gy <= [$bbox yMax] / $grid} {incr gy} {
                if {[dict exists $buckets "$gx $gy"]} { set near 1; break }
            }
        }
        if {!$near} continue
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        set width [$master getWidth]
        set height [$master getHeight]
        set orient [$inst getOrient]
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
        }
        foreach box $boxes {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $::metals} continue
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            switch $orient {
                R0 { set box [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
                MX { set box [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
                MY { set box [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
                R180 { set box [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
                default { error "cell [$inst getName]: orientation $orient not handled" }
            }
            fixed_box $channel [$layer getName] {*}$box
        }
    }
    close $channel
    if {![info exists ::env(PYTHON_EXE)]} { error "PYTHON_EXE is not set: eco/keep_out.py needs Python with the klayout module" }
    puts [exec $::env(PYTHON_EXE) eco/keep_out.py $dump $result]
    set blockages {}
    set channel [open $result]
    set count -1
    foreach line [split [read $channel] \n] {
        if {![llength $line]} continue
        if {[lindex $line 0] eq "end"} { set count [lindex $line 1]; break }
        lassign $line name x0 y0 x1 y1
        lappend blockages [odb::dbObstruction_create $::block [$tech findLayer $name] $x0 $y0 $x1 $y1]
    }
    close $channel
    if {$count != [llength $blockages]} { error "$result: $count rectangles announced, [llength $blockages] read" }
    puts "ECO: [llength $blockages] blockages around the held wires of $rules clock nets with a non-default rule"
    return $blockages
}
