source flow/common.tcl
open_stage pins

# Taps double as end caps, so every row piece beside a macro has a tap at each
# end. The halo keeps rows clear of the macro edges.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage taps
