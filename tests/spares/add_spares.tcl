read_db $::env(IN_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# spare groups
# A layout that already holds spare cells is written unchanged, so the script also serves an ECO
# that places its own.
set groups 24
set cells {
    inv0 sky130_fd_sc_hd__inv_1 inv1 sky130_fd_sc_hd__inv_1
    nand0 sky130_fd_sc_hd__nand2_1 nand1 sky130_fd_sc_hd__nand2_1
    nor0 sky130_fd_sc_hd__nor2_1 nor1 sky130_fd_sc_hd__nor2_1
    aoi sky130_fd_sc_hd__a21oi_1 oai sky130_fd_sc_hd__o21ai_0
    mux sky130_fd_sc_hd__mux2_1 flop sky130_fd_sc_hd__sdfrtp_1 tie sky130_fd_sc_hd__conb_1
}
set present [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*_tie]]

if {$present == 0} {
    set rows [$block getRows]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set core [$block getCoreArea]
    set columns 6
    set bands [expr {$groups / $columns}]
    for {set group 0} {$group < $groups} {incr group} {
        set tag [format %02d $group]
        set low [odb::dbNet_create $block spare_${tag}_lo]
        set high [odb::dbNet_create $block spare_${tag}_hi]
        set row [lindex $rows [expr {(2 * ($group / $columns) + 1) * [llength $rows] / (2 * $bands)}]]
        set x [expr {[$core xMin] + (2 * ($group % $columns) + 1) * [$core dx] / (2 * $columns)}]
        set x [expr {$x - $x % $site_width}]
        set y [[$row getBBox] yMin]
        foreach {cell master_name} $cells {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master spare_${tag}_$cell]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                $iterm connect [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? $high : $low}]
            }
            if {$cell eq "tie"} {
                [$inst findITerm LO] connect $low
                [$inst findITerm HI] connect $high
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [$master getWidth]
        }
    }
    global_connect
}
puts "spare groups: $present in the layout, [expr {$present ? 0 : $groups}] added"

# one spare flop stitched into a chain, in front of the first scan flop found
if {$::env(STITCH)} {
    set spare [$block findInst spare_00_flop]
    if {$spare eq "NULL"} { error "no spare flop spare_00_flop" }
    set chain_net NULL
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] || ![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
        set input [$inst findITerm SCD]
        set chain_net [$input getNet]
        if {$chain_net ne "NULL"} break
    }
    if {$chain_net eq "NULL"} { error "no scan flop on a chain" }
    set stitch [odb::dbNet_create $block spare_00_stitch]

    # The flow keeps the spares and their tie nets from repair, which forbids rewiring them.
    $spare setDoNotTouch 0
    [[$spare findITerm SCD] getNet] setDoNotTouch 0
    [$spare findITerm SCD] disconnect
    [$spare findITerm SCD] connect $chain_net
    [$spare findITerm Q] connect $stitch
    $input disconnect
    $input connect $stitch
    puts "stitched: [$spare getName] between [$chain_net getName] and [$inst getName]"
}

write_db $::env(OUT_ODB)
if {[info exists ::env(OUT_DEF)]} { write_def $::env(OUT_DEF) }
