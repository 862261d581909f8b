set previous 5_detail_place
source flow/load.tcl
estimate_parasitics -placement

# clock trees
clock_tree_synthesis {*}$::env(CTS_ARGS)

# root at the pin
# The tree builder places a root by its sinks, which can leave the clock port on a long wire. The
# timing views model that wire poorly: with clk's root 170 um from its pin, the view read 19 ps
# more setup slack than the block has at every input of clk. The root moves to its pin, which
# delays every sink of the tree alike.
set core [$block getCoreArea]
foreach clock {clk hclk} {
    set bterm [$block findBTerm $clock]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} { error "$clock drives [llength $loads] pins, not one root" }
    set pin [$bterm getBBox]
    [[lindex $loads 0] getInst] setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [$core yMin]
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# macro clock pins against their address and data registers
estimate_parasitics -placement
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene func_slow -digits 3 $pin}
    if {![regexp {\(clk \^\) r [0-9.]+:([0-9.]+)} $text -> late]} { error "no clock arrival at [get_full_name $pin]" }
    return $late
}
foreach macro [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8" *] {
    set name [get_full_name $macro]
    set registers [concat \
        [get_fanin -to [get_pins $name/addr*] -startpoints_only -only_cells] \
        [get_fanout -from [get_pins $name/dout*] -endpoints_only -only_cells]]
    set arrivals {}
    foreach register $registers {
        set pin [get_pins -quiet [get_full_name $register]/CLK]
        if {$pin ne ""} { lappend arrivals [clock_arrival $pin] }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%s: clk0 %.3f ns, clk1 %.3f ns, %d registers at %.3f ns mean" $name \
        [clock_arrival [get_pins $name/clk0]] [clock_arrival [get_pins $name/clk1]] [llength $arrivals] $mean]
}

write_db $::env(FLOW_DIR)/6_cts.odb
