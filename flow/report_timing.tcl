set previous 5_detail_place
source flow/load.tcl

# slow corner after placement
# Clocks are still ideal here, with the derates and uncertainty of the functional constraints.
estimate_parasitics -placement

set report {}
foreach command {
    {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3}
    {report_checks -path_delay min -group_path_count 3 -digits 3}
    {report_wns -digits 3}
    {report_tns -digits 3}
    {report_worst_slack -min -digits 3}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    {report_design_area}
} {
    with_output_to_variable text $command
    append report "$command\n$text\n"
}

# cells without taps and fill
set cells 0
set flops 0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match *tapvpwrvgnd* $name]} { incr taps; continue }
    if {[$master isBlock] || [$master isFiller]} continue
    incr cells
    if {[string match sky130_fd_sc_hd__s*df* $name]} { incr flops }
}
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set summary [format "cells %d, scan flops %d, taps %d, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
    $cells $flops $taps $wns $tns $hold]
append report "$summary\n"
puts $summary

set channel [open $::env(FLOW_DIR)/reports/timing.rpt w]
puts -nonewline $channel $report
close $channel
