set previous 4_scan_stitch
source flow/load.tcl

# ports and electrical repair
# Every switching port gets its own buffer, and repair builds the tree on scan_en.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Timing-driven placement leaves some input ports on a buffer of its own, placed by the logic far
# from the pin, and buffer_ports keeps it. Such a buffer goes to its pin, and every input port's
# net is kept from repair, so that each input drives one buffer beside its pin. A port on a long
# wire makes the timing views optimistic: hwdata[11] was on 615 um of wire and its view read
# 24 ps more hold slack than the block has. The clock ports root the trees and stay free.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk hclk}} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
            set pin [$bterm getBBox]
            $inst setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [$core yMin]
        }
    }
    $net setDoNotTouch 1
}
repair_design

# setup before the tree
# The clocks are still ideal here, so the repair is charged with what the tree will cost, as read
# on the release layout. The worst paths lost 0.31 ns on average to skew and clock-path variation
# beyond the uncertainty, and clock gates took their clock 0.48 to 0.66 ns ahead of their
# registers. These settings hold for this stage only, since the next one reads the constraints
# afresh.
set_clock_uncertainty -setup [expr {0.289 + 0.30}] [get_clocks clk]
set_clock_uncertainty -setup [expr {0.6 + 0.10}] [get_clocks hclk]
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *] {
    set_clock_latency -0.6 [get_pins [get_full_name $gate]/CLK]
}
repair_timing -setup -setup_margin 0.0

source flow/spares.tcl

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage placement

write_db $::env(FLOW_DIR)/5_detail_place.odb
write_def $::env(FLOW_DIR)/5_detail_place.def
