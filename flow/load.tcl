read_db $::env(FLOW_DIR)/$previous.odb
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(KIT_DIR)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_sdc $::env(FUNC_SDC)

set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set block [ord::get_db_block]
