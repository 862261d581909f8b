# placement of new cells clear of held wires
# The rule and the search are in eco/legalize.py; this side lists the rows, the cells that stay,
# the held shapes on li1 and met1, and the new cells' masters, and applies the places.

namespace eval sites {
    variable via_boxes {}
}

# a via's shapes on li1 and met1, relative to its origin
proc sites::via_shapes {via} {
    variable via_boxes
    set name [$via getName]
    if {![dict exists $via_boxes $name]} {
        set origin [$via getBBox]
        set shapes {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            set layer [$layer getName]
            if {$layer ne "li1" && $layer ne "met1"} continue
            lappend shapes [list $layer [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] \
                [expr {[$box xMax] - [$origin xMin]}] [expr {[$box yMax] - [$origin yMin]}]]
        }
        dict set via_boxes $name $shapes
    }
    return [dict get $via_boxes $name]
}

proc sites::add_via {channel via box} {
    foreach shape [via_shapes $via] {
        lassign $shape layer x0 y0 x1 y1
        puts $channel "held $layer [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]"
    }
}

# held shapes of nets routed with ordinary wires
proc sites::write_wires {channel nets} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $iterator begin $wire
        while {[$iterator next $shape]} {
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                add_via $channel $via $box
            } else {
                set layer [[$shape getTechLayer] getName]
                if {$layer in {li1 met1}} {
                    puts $channel "held $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
            }
        }
    }
}

# held shapes of nets that the routing session holds as special nets
proc sites::write_special_wires {channel nets} {
    foreach net $nets {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    add_via $channel $via $box
                } else {
                    set layer [[$box getTechLayer] getName]
                    if {$layer in {li1 met1}} {
                        puts $channel "held $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                    }
                }
            }
        }
    }
}

# Cells in `movable` are placed in their order, each as near its present origin as the rule
# allows. conb_1 beside some cells breaks npc.2, so tie cells keep a free site on each side.
proc sites::legalize {block wired special movable} {
    set dump $::env(FLOW_DIR)/legalize.in
    set result $::env(FLOW_DIR)/legalize.out
    set channel [open $dump w]
    set rows [$block getRows]
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    puts $channel "site $site_width [$site getHeight]"
    foreach row $rows {
        lassign [$row getOrigin] x y
        puts $channel "row $x $y [$row getSiteCount] [expr {[$row getOrient] eq "MX" ? "MX" : "R0"}]"
    }
    set skip {}
    foreach inst $movable { dict set skip $inst 1 }
    foreach inst [$block getInsts] {
        if {[dict exists $skip $inst] || [$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isFiller]} continue
        set box [$inst getBBox]
        set margin [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? $site_width : 0}]
        puts $channel "block [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}] [$box yMin] [$box yMax]"
    }
    write_wires $channel $wired
    write_special_wires $channel $special
    set masters {}
    foreach inst $movable {
        set master [$inst getMaster]
        set name [$master getName]
        if {[dict exists $masters $name]} continue
        dict set masters $name 1
        puts $channel "master $name [$master getWidth] [$master getHeight] [expr {$name eq "sky130_fd_sc_hd__conb_1"}]"
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getName] ni {li1 met1}} continue
                    puts $channel "shape $name [$mterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
            }
        }
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni {li1 met1}} continue
            puts $channel "shape $name obs [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    foreach inst $movable {
        lassign [$inst getLocation] x y
        puts $channel "cell [$inst getName] [[$inst getMaster] getName] $x $y"
    }
    close $channel

    exec python3 eco/legalize.py $dump $result
    set placed {}
    set channel [open $result]
    while {[gets $channel line] >= 0} {
        lassign $line name x y orient cost
        dict set placed $name [list $x $y $orient $cost]
    }
    close $channel
    set costs {}
    foreach inst $movable {
        lassign [dict get $placed [$inst getName]] x y orient cost
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend costs [list [$inst getName] $cost]
    }
    return $costs
}
