# supplies
add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power vccd1 -ground vssd1

# core grid
# The met5 straps are the block's supply pins, where the chip's straps land.
define_pdn_grid -name core -starts_with POWER -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 55.2 -offset 27.6
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 54.4 -offset 27.2
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macro rings
# Each macro's met4 ring pins are tied to the met5 straps that cross it.
define_pdn_grid -name sram -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 -halo {4 4}
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
