# a routed round, read back from its spliced DEF: timing on extracted parasitics, then either a
# repair of the new cells and changed nets for another routing pass, or fill for the final layout
source eco/repair.tcl
load_def $::env(ROUND_IN)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/reports/start_cells.tcl
source $::env(FLOW_DIR)/reports/route_nets.tcl
set round $::env(ROUND)

# Changed nets that a repair alters are estimated from placement, and the rest keep their
# extracted parasitics.
estimate_parasitics -placement
extract round_$round
report_scenes
report_stage "patched, routed, extracted, round $round"

set short 0
foreach scene {func_slow shift_slow} {
    if {[worst_slack -max -scene $scene] < 0.0} { set short 1 }
}
set misses 0
foreach mode {func shift} {
    set_mode $mode
    incr misses [sta::max_slew_violation_count]
    incr misses [sta::max_capacitance_violation_count]
}
set_mode func
puts "ECO: $misses slew and capacitance misses"
if {$misses > 0} { set short 1 }
foreach scene {func_fast shift_fast} {
    if {[worst_slack -min -scene $scene] < 0.05} { set short 1 }
}

if {$short && $round < 6} {
    remove_fillers
    set legal_state [patch_state]
    repair_patch 0.0
    destroy_touched
    set count [write_lists]
    puts "ECO: round $round repaired, $count nets to route again"
    write_def $::env(FLOW_DIR)/patched_[expr {$round + 1}].def
} else {
    if {$short} { puts "ECO: round $round is the last, and timing is still short" }
    # The supply nets keep the start's wildcard connections, which take in the fill cells.
    # global_connect would list every cell's supply pins in them instead.
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    check_placement -verbose
    write_def $::env(FLOW_DIR)/final.def
}
