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
# One call builds clk with the SRAM clock pins and the units' clock gates among
# its sinks, reg_clk behind u_reg_icg balanced against it, and tck.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -max_skew $cts_max_skew

# CLOCK ROOTS
# The root buffer of each clock pin moves to the pin, because the Liberty view
# lumps the pin's wire up to its first cell. The tree builder had put the tck
# root 85 um from its pin beside the TAP, and every TAP port's view drifted by
# about 3 ps. Every sink of a tree gets the same added wire.
set block [ord::get_db_block]
foreach port {clk tck} {
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1} { error "$port drives [llength $loads] pins, not its root buffer alone" }
  set root [[lindex $loads 0] getInst]
  set pin [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$root getMaster] getWidth] / 2}]
  $root setLocation $x [$core yMin]
  $root setPlacementStatus PLACED
}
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
