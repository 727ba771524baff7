source flow/common.tcl
open_stage scan_swap

global_placement -timing_driven -density $place_density -random_seed $place_seed

save_stage global_place
