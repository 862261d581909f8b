# a routed round, read back from its spliced DEF: timing on extracted parasitics, then a repair of
# the new cells and changed nets for another routing pass while any margin is short
source eco/repair.tcl
load_def $::env(ROUND_IN)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/reports/start_cells.tcl
source $::env(FLOW_DIR)/reports/route_nets.tcl
set round $::env(ROUND)
set last_round 6

# Changed nets that a repair alters are estimated from placement, and the rest keep their
# extracted parasitics.
estimate_parasitics -placement
extract round_$round
report_scenes
report_stage "patched, routed, extracted, round $round"

set setup [expr {min([worst_slack -max -scene func_slow], [worst_slack -max -scene shift_slow])}]
set hold [expr {min([worst_slack -min -scene func_fast], [worst_slack -min -scene shift_fast])}]
set misses 0
foreach mode {func shift} {
    set_mode $mode
    incr misses [sta::max_slew_violation_count]
    incr misses [sta::max_capacitance_violation_count]
}
set_mode func
puts "ECO: $misses slew and capacitance misses"
set channel [open $::env(FLOW_DIR)/reports/round_$round.txt w]
puts $channel "$round $setup $hold $misses"
close $channel

if {($setup < 0.0 || $hold < 0.05 || $misses > 0) && $round < $last_round} {
    set legal_state [patch_state]
    repair_patch 0.0
    destroy_touched
    set count [write_lists]
    puts "ECO: round $round repaired, $count nets to route again"
    write_def $::env(FLOW_DIR)/patched_[expr {$round + 1}].def
}
