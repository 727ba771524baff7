source flow/common.tcl
source flow/clock_settings.tcl

# CORNERS
open_corners cts {slow fast}
set ::clock_tree_built 1
read_timing constraints/func.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $groute_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build/reports
global_route -congestion_report_file $build/reports/groute_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

set report $build/reports/groute_timing.txt
set channel [open $report w]
puts $channel "before repair, cells [llength [get_cells *]]"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# REPAIR ON ROUTED ESTIMATES
# Drivers are sized for the routed wires first, then setup and hold are
# repaired, and the touched nets are routed again. The functional constraints
# hold scan_en at 0, which leaves its tree without slews, so the design repair
# runs with scan_en free. The sign-off holds that tree to Liberty's slew limit
# in every mode.
global_route -start_incremental
set_opt_config -copy_registers off -keep_reset_gates 1 -close_reachable 1 \
  -area_per_period $area_per_period
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion_final.rpt
estimate_parasitics -global_routing

# REPORT
set channel [open $report a]
puts $channel "\nafter repair, cells [llength [get_cells *]]"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay min -corner fast -format end -digits 1 >> $report
report_clock_skew -setup >> $report
report_checks -path_delay max -corner slow -format end -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -corner fast -format end -group_path_count 10 -digits 1 >> $report
report_checks -path_delay max -corner slow -digits 1 >> $report
report_checks -path_delay min -corner fast -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

save_stage groute
