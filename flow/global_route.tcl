source flow/common.tcl
source flow/clock_settings.tcl

# CORNERS
define_corners slow fast
read_db $build/cts.odb
foreach vt $vt_flavours {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty -corner slow [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
    read_liberty -corner fast [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_FF_nldm_2\[12\]*.lib.gz]
  }
  read_liberty -corner slow $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  read_liberty -corner fast $lib_dir/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
}
foreach sram $srams {
  read_liberty -corner slow $lib_dir/$sram.lib
  read_liberty -corner fast $lib_dir/$sram.lib
}
set ::clock_tree_built 1
read_timing constraints/func.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $groute_layer_adjustment
file mkdir $build/reports
global_route -congestion_report_file $build/reports/groute_congestion.rpt -allow_congestion -verbose

# TIMING
estimate_parasitics -global_routing
set report $build/reports/groute_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay min -corner fast -format end -digits 1 >> $report
report_clock_skew -setup >> $report
report_checks -path_delay max -corner slow -format end -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -corner fast -format end -group_path_count 10 -digits 1 >> $report
report_checks -path_delay max -corner slow -digits 1 >> $report
report_checks -path_delay min -corner fast -digits 1 >> $report

write_db $build/groute.odb
write_def $build/groute.def
