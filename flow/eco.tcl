source flow/common.tcl
source flow/clock_settings.tcl

open_corners route {slow fast}
set ::clock_tree_built 1
read_timing constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# EXTRACTION
# The timer sees extracted wires only once they are read back from a SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef
set report $build/reports/eco_timing.txt
set channel [open $report w]
puts $channel "routed, before the ECO, cells [llength [get_cells *]]"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -corner slow -format end -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -corner fast -format end -group_path_count 5 -digits 1 >> $report

# Every instance's master and place, to find the nets that the repair touches.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# REPAIR ON EXTRACTED WIRES
set before [cell_places]
global_route -start_incremental
set_opt_config -copy_registers off -keep_reset_gates 1 -close_reachable 1 \
  -area_per_period $area_per_period
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Nets of new, resized or moved cells lose their wires and are routed again.
set block [ord::get_db_block]
set touched {}
dict for {name place} [cell_places] {
  if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set channel [open $report a]
puts $channel "\nECO: [dict size $touched] nets routed again"
close $channel
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1

# REPORT
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef
set channel [open $report a]
puts $channel "\nafter the ECO, cells [llength [get_cells *]]"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -corner slow -format end -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -corner fast -format end -group_path_count 5 -digits 1 >> $report

save_stage eco
