set view_corner fast
source flow/handoff.tcl
