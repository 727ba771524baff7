source flow/common.tcl

# One corner a session: with several loaded, the fast view would take the
# slow corner's clock-to-output and hide hold misses at the top.
open_corners final [list $view_corner]
set ::clock_tree_built 1
set ::timing_view 1
read_timing constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final_$view_corner.spef

file mkdir $build/handoff
write_timing_model -corner $view_corner -library_name suhl_sde_$view_corner \
  $build/handoff/suhl_sde_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/handoff/suhl_sde.lef
}
