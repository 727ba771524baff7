source flow/common.tcl
source flow/clock_settings.tcl

# CORNERS
# The slow corner times setup and the fast corner hold.
open_corners detail_place {slow fast}
read_timing constraints/func.sdc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# CLOCK WIRES
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement

# CLOCK TREES
# One call builds clk with the SRAM clock pins among its sinks, reg_clk behind
# u_reg_icg balanced against it, and tck.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
detailed_placement

# PORT BUDGETS
# Read the constraints again, so that the port delays count from the
# registers' mean clock arrival on the built tree. The port clocks of the
# first reading are dropped, or the constraints would keep them.
set ::clock_tree_built 1
unset -nocomplain ::at_clk ::at_reg
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP REPAIR
set_opt_config -copy_registers off -keep_reset_gates 1 -close_reachable 1 \
  -area_per_period $area_per_period
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# HOLD REPAIR
estimate_parasitics -placement
file mkdir $build/reports
set report $build/reports/cts_timing.txt
set channel [open $report w]
puts $channel "before hold repair, fast corner, cells [llength [get_cells *]]"
close $channel
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay min -corner fast -format end -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
set channel [open $report a]
puts $channel "\nafter hold repair, cells [llength [get_cells *]]"
close $channel
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay min -corner fast -format end -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_clock_latency >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -corner slow -format end -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -corner fast -format end -group_path_count 10 -digits 1 >> $report
report_checks -path_delay max -corner slow -digits 1 >> $report
report_checks -path_delay min -corner fast -digits 1 >> $report

save_stage cts
