source flow/common.tcl
source flow/clock_settings.tcl

open_corners groute {slow fast}
set ::clock_tree_built 1
read_timing constraints/func.sdc
set_propagated_clock [all_clocks]

# DETAILED ROUTE
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
file mkdir $build/reports
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

save_stage route
