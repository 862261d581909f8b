# spare cells for later fixes in the metal masks alone
# Groups sit on a regular grid of 9 by 3 points over the standard-cell area, the core below the
# upper macro rows, less the points in the link queue macros' channel keep-out, which leaves 24.
# The tie cell holds every spare input low and the flop's reset inactive. The gates are kept from
# repair, and the flop stays free because the tree builder stops on a kept flop.
set spare_kinds {
    inv0 sky130_fd_sc_hd__inv_1 inv1 sky130_fd_sc_hd__inv_1
    nand0 sky130_fd_sc_hd__nand2_1 nand1 sky130_fd_sc_hd__nand2_1
    nor0 sky130_fd_sc_hd__nor2_1 nor1 sky130_fd_sc_hd__nor2_1
    aoi sky130_fd_sc_hd__a21oi_1 oai sky130_fd_sc_hd__o21ai_0
    mux sky130_fd_sc_hd__mux2_1 flop sky130_fd_sc_hd__sdfrtp_1
}
set db [ord::get_db]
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

set group 0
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
        foreach inst $members {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdfrtp_1"} {
                $inst setDoNotTouch 1
            }
        }
        $low setDoNotTouch 1
        $high setDoNotTouch 1
        incr group
    }
}
global_connect
puts "spares: $group groups of [expr {[llength $spare_kinds] / 2}] cells and a tie cell"
