source flow/common.tcl
open_stage detail_place constraints/func.sdc

# Slow corner, functional mode, ideal clocks: the placed netlist with its scan
# flops, the derates and the setup uncertainty of the constraints.
estimate_parasitics -placement
file mkdir $build/reports
set report $build/reports/place_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
