source flow/common.tcl
source flow/clock_settings.tcl

# Scan shift mode, whose hold checks the other modes leave out: the hops
# between scan flops, and out of the lockup latches, where a chain passes
# from one clock tree to another.
open_corners eco {slow fast}
set ::clock_tree_built 1
read_timing constraints/shift.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_shift_start.spef
read_spef -corner slow $build/eco_shift_start.spef
read_spef -corner fast $build/eco_shift_start.spef
set report $build/reports/eco_shift_timing.txt
set channel [open $report w]
puts $channel "shift mode, before the ECO, cells [llength [get_cells *]]"
close $channel
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay min -corner fast -format end -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -corner slow -format end -group_path_count 5 -digits 1 >> $report

# HOLD REPAIR
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}
set before [cell_places]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement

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
detailed_route -output_drc $build/reports/eco_shift_drc.rpt -verbose 1

# REPORT
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_shift.spef
read_spef -corner slow $build/eco_shift.spef
read_spef -corner fast $build/eco_shift.spef
set channel [open $report a]
puts $channel "\nafter the ECO, cells [llength [get_cells *]]"
close $channel
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay min -corner fast -format end -group_path_count 5 -digits 1 >> $report

save_stage eco_shift
