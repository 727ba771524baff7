source flow/common.tcl

# The sign-off reads the constraints after extraction, so the port budgets
# and the reset bounds count from the clock arrival on extracted wires. Read
# before the SPEF, they name other reference registers and bound rst_n
# 115 ps tighter.
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
open_corners final [list $corner]
set ::clock_tree_built 1
read_spef $build/final_$corner.spef
read_timing constraints/$mode.sdc
set_propagated_clock [all_clocks]

file mkdir $build/handoff
write_sdc $build/handoff/${design}_${mode}_$corner.sdc
