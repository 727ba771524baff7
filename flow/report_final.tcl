source flow/common.tcl

# One corner a session, as sign-off times them, so that the generated
# reg_clk takes the latency of its own corner.
open_corners final [list $report_corner]
set ::clock_tree_built 1
read_timing constraints/func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final_$report_corner.spef
read_spef $build/final_$report_corner.spef

set report $build/reports/final_timing_$report_corner.txt
if {$report_corner eq "slow"} {
  set check max
} else {
  set check min
}
report_worst_slack -$check -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay $check -format end -group_path_count 10 -digits 1 >> $report
report_checks -path_delay $check -group_path_count 3 -digits 1 >> $report
report_clock_latency >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

set report $build/reports/final_clocks_$report_corner.txt
close [open $report w]
source flow/report_clocks.tcl
