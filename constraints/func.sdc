source constraints/clocks.sdc

# CASE ANALYSIS
# Functional mode: scan is off and the datapath owns the memories.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# bist_own is low outside a BIST run. The flop holds its complement on QN.
set_case_analysis 1 [get_pins {u_bist.bist_own$*/QN}]

source /opt/signoff/sdc.tcl
source constraints/interfaces.sdc
