set platform $::env(PLATFORM_DIR)
set sram_cell sky130_sram_1kbyte_1rw1r_32x256_8

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(KIT_DIR)/lef/$sram_cell.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(KIT_DIR)/lib/${sram_cell}_TT_1p8V_25C.lib
read_verilog $::env(SYNTH_DIR)/htb.v
link_design htb
read_sdc $::env(FUNC_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# cell area
# Flops are counted at the size of their scan twins, which replace them before placement.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        lappend macros $inst
        continue
    }
    set name [$master getName]
    if {[regsub {__(e?df)} $name {__s\1} twin]} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# die
# The core holds cells and macros at 55% utilization. The die is a 1.6:1 rectangle with a ring
# of 22 sites and 4 rows (about 10 um) round the core.
set utilization 0.55
set aspect 1.6
set site_width 0.46
set row_height 2.72
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set a $aspect
set b [expr {-2.0 * ($margin_x + $aspect * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]

# Six macros in a row with their channels set the least core width. Where the cells are too few
# to reach it at 55%, the die widens to the row and the starting utilization falls below 55%.
set sram_master [$db findMaster $sram_cell]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set channel 60.0
set edge_channel 30.0
set row_width [expr {6 * $sram_width + 2 * $edge_channel + 5 * $channel}]
# Columns stand on the site grid, so a widened core keeps four sites for their rounding.
if {$core_width < $row_width} {
    set core_width [expr {(ceil($row_width / $site_width) + 4) * $site_width}]
    set die_height [expr {($core_width + 2 * $margin_x) / $aspect}]
    set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.3f:1), start utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# macro groups
# Each table is found by the plan's instance name (fm_b0_w0) or by its unit and the bank and
# half of its generate blocks.
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set south_keepout 300.0

foreach inst $macros {
    set name [$inst getName]
    if {[$inst getMaster] ne $sram_master} { error "unexpected macro $name" }
    set name [string map {\\ {}} $name]
    if {[regexp {(fm|lb|ds)_b([01])_w([01])} $name -> table bank word]} {
        dict set slot $table $bank $word $inst
    } elseif {[regexp {lq_b([01])} $name -> bank]} {
        dict set slot lq 0 $bank $inst
    } elseif {[regexp {^u_meter\.g_bank\[([01])\]\.g_half\[([01])\]} $name -> bank word]} {
        dict set slot fm $bank $word $inst
    } elseif {[regexp {^u_shaper\.g_bank\[([01])\]\.g_half\[([01])\]} $name -> bank word]} {
        dict set slot lb $bank $word $inst
    } elseif {[regexp {^u_queue\.g_ds\[([01])\]\.g_half\[([01])\]} $name -> bank word]} {
        dict set slot ds $bank $word $inst
    } elseif {[regexp {^u_queue\.g_lq\[([01])\]} $name -> bank]} {
        dict set slot lq 0 $bank $inst
    } else {
        error "macro $name belongs to no table"
    }
}
foreach table {fm lb ds lq} {
    set count [llength [concat {*}[lmap {bank words} [dict get $slot $table] {dict values $words}]]]
    if {$count != ($table eq "lq" ? 2 : 4)} { error "table $table has $count macros" }
}

# six macros in a row with their channels must fit the core
puts [format "macro row %.2f um of %.2f um" $row_width $core_width]
if {$row_width > $core_width} { error "six macros and their channels need $row_width um, the core has $core_width um" }

# columns
# fm is held to the west edge and lb to the east edge, and ds with lq is centred between them.
proc snap_up {x} { expr {ceil($x / $::site_width - 1e-9) * $::site_width} }
proc snap_down {x} { expr {floor($x / $::site_width + 1e-9) * $::site_width} }
set fm_x [snap_up [expr {$core_left + $edge_channel}]]
set column_step [snap_up [expr {$sram_width + $channel}]]
set lb_x [snap_down [expr {$core_right - $edge_channel - $column_step - $sram_width}]]
set ds_x [snap_down [expr {($core_left + $core_right - $column_step - $sram_width) / 2}]]
foreach {left right} [list [expr {$fm_x + $column_step + $sram_width}] $ds_x [expr {$ds_x + $column_step + $sram_width}] $lb_x] {
    if {$right - $left < $channel} { error "channel between groups is [expr {$right - $left}] um" }
}

# rows
# Top edges sit 0.8 um above a multiple of 6.9 um, a pitch at which macro columns routed cleanly.
proc snap_top {y} { expr {floor(($y - 0.8) / 6.9) * 6.9 + 0.8} }
set row_top {}
set top [expr {$core_top - $channel}]
for {set row 0} {$row < 3} {incr row} {
    set top [snap_top $top]
    lappend row_top $top
    set top [expr {$top - $sram_height - $channel}]
}
set lowest [expr {[lindex $row_top 2] - $sram_height}]
if {$lowest - $core_bottom < $south_keepout} { error "macros come within [expr {$lowest - $core_bottom}] um of the south edge" }

# The port-0 edge carries most pins, so it faces south, towards the logic.
set south_pins 0
set north_pins 0
foreach mterm [$sram_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getBox]
    if {[um [$box yMin]] < 2.0} { incr south_pins }
    if {[um [$box yMax]] > $sram_height - 2.0} { incr north_pins }
}
set orient [expr {$south_pins >= $north_pins ? "R0" : "MX"}]

proc place_sram {inst x top orient} {
    set y [expr {$top - $::sram_height}]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}
foreach {table x} [list fm $fm_x ds $ds_x lb $lb_x] {
    foreach bank {0 1} {
        foreach word {0 1} {
            place_sram [dict get $slot $table $bank $word] [expr {$x + $word * $column_step}] [lindex $row_top $bank] $orient
        }
    }
}
foreach bank {0 1} {
    place_sram [dict get $slot lq 0 $bank] [expr {$ds_x + $bank * $column_step}] [lindex $row_top 2] $orient
}

# Rows under 14 um beside a macro get no tap, so such a macro moves flush with the core edge.
foreach inst $macros {
    set box [$inst getBBox]
    if {[um [$box xMin]] - $core_left > 0 && [um [$box xMin]] - $core_left < 14} { $inst setLocation [$core xMin] [$box yMin] }
    if {$core_right - [um [$box xMax]] > 0 && $core_right - [um [$box xMax]] < 14} { $inst setLocation [expr {[$core xMax] - [$box getDX]}] [$box yMin] }
    if {$core_top - [um [$box yMax]] > 0 && $core_top - [um [$box yMax]] < 14} { $inst setLocation [$box xMin] [expr {[$core yMax] - [$box getDY]}] }
}

# channel keep-outs
# Soft blockages keep the placer out of the channels, so that their mouths stay free for the router.
# The link queue row is blocked one channel wider on each side, since the corners where it meets
# the upper rows carried the last global route overflow.
set upper_bottom [expr {[lindex $row_top 1] - $sram_height}]
set blockages [list \
    [list $core_left $upper_bottom $core_right $core_top] \
    [list [expr {$ds_x - $channel}] $lowest [expr {$ds_x + $column_step + $sram_width + $channel}] $upper_bottom]]
foreach box $blockages {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setSoft
}

# pins
# Every port is on the south edge in the frozen order. The fabric, reset and scan ports are packed
# at the west end, and the buffer manager's links spread east under the macro groups.
set fabric_pins {scan_en test_mode}
foreach bus {scan_in scan_out} { for {set i 0} {$i < 9} {incr i} { lappend fabric_pins $bus\[$i\] } }
lappend fabric_pins hresetn hclk hsel htrans\[1\] htrans\[0\] hwrite hsize\[2\] hsize\[1\] hsize\[0\] hready
for {set i 0} {$i < 16} {incr i} { lappend fabric_pins haddr\[$i\] }
for {set i 0} {$i < 32} {incr i} { lappend fabric_pins hwdata\[$i\] }
lappend fabric_pins hreadyout hresp
for {set i 0} {$i < 32} {incr i} { lappend fabric_pins hrdata\[$i\] }
lappend fabric_pins rst_n
set link_pins {enq_valid enq_ready}
for {set i 0} {$i < 64} {incr i} { lappend link_pins enq_data\[$i\] }
lappend link_pins rel_valid rel_ready
for {set i 0} {$i < 16} {incr i} { lappend link_pins rel_handle\[$i\] }
lappend link_pins clk deq_valid deq_ready
for {set i 0} {$i < 64} {incr i} { lappend link_pins deq_data\[$i\] }
for {set i 0} {$i < 8} {incr i} { lappend link_pins pause\[$i\] }

set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set ordered [lsort [concat $fabric_pins $link_pins]]
if {$ports ne $ordered} { error "ports and pin order differ" }

set track 0.46
proc place_south {pin x} {
    set x [expr {0.23 + round(($x - 0.23) / $::track) * $::track}]
    place_pin -pin_name $pin -layer met2 -location [list $x 1.0] -pin_size {0.28 2.0}
}
set fabric_pitch [expr {4 * $track}]
set x [expr {$core_left + $edge_channel}]
foreach pin $fabric_pins {
    place_south $pin $x
    set x [expr {$x + $fabric_pitch}]
}
set link_start [expr {$x + $channel}]
set link_end [expr {$core_right - $edge_channel}]
set link_pitch [expr {floor(($link_end - $link_start) / ([llength $link_pins] - 1) / $track) * $track}]
set x $link_start
foreach pin $link_pins {
    place_south $pin $x
    set x [expr {$x + $link_pitch}]
}
puts [format "pins: %d fabric at %.2f um, %d link at %.2f um" [llength $fabric_pins] $fabric_pitch [llength $link_pins] $link_pitch]

# taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 6 -halo_width_y 6

set_routing_layers -signal met1-met4 -clock met1-met4

source flow/pdn.tcl

write_db $::env(FLOW_DIR)/1_floorplan.odb
write_def $::env(FLOW_DIR)/1_floorplan.def
