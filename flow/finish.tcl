source flow/common.tcl
open_stage eco_shift ""

# FILL
# Plain fillers only. Decap cells carry metal of their own, which can break
# spacing to wires that are already routed.
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage final
write_verilog -remove_cells [list {*}$filler_cells $tap_cell] $build/final.v
