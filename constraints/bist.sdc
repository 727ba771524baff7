source constraints/clocks.sdc

# CASE ANALYSIS
# BIST mode: scan is off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The engine owns the memories, so the BIST multiplexers pass its address and
# pattern. The flop holds the complement of bist_own on QN.
set_case_analysis 0 [get_pins {u_bist.bist_own$*/QN}]

source /opt/signoff/sdc.tcl
source constraints/interfaces.sdc
