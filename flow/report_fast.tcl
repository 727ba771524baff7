set report_corner fast
source flow/report_final.tcl
