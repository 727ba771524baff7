set view_corner slow
source flow/handoff.tcl
