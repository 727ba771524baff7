source constraints/clocks.sdc

# CASE ANALYSIS
# Capture mode: scan_mode bypasses the reset synchronisers and scan_en selects
# the functional inputs for the at-speed capture pulses.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds rst_n and reg_rst_n inactive. With scan_mode high they
# would reach every flop, and the outputs that the resets close, directly.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# bist_own is a scan flop like any other and stays free. A pattern that loads
# it with 1 captures through the BIST multiplexers at the memories, so those
# paths are timed at speed too.

source /opt/signoff/sdc.tcl
source constraints/interfaces.sdc
