set report_corner slow
source flow/report_final.tcl
