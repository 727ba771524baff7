source constraints/clocks.sdc

# CASE ANALYSIS
# scan_mode is static in every mode. At 0 the reset synchronisers are in the
# path, as in every mode that times the resets.
set_case_analysis 0 [get_ports scan_mode]

# Synthesis and layout see the functional and BIST modes at once: bist_own is
# left free, so the BIST paths are built for the functional clock too.
source /opt/signoff/sdc.tcl

# PORT CLOCKS
# Port budgets count from the mean clock arrival at the registers. Synthesis
# counts delays on a real clock from its source instead, so an output would
# lose the estimated depth of the clock tree and an input would gain it.
# Virtual copies of clk and reg_clk start the budgets at the registers. With
# ideal clocks, placement times them as it times the real ones.
create_clock -name clk_ports -period $clk_period
create_clock -name reg_clk_ports -period $reg_period -waveform [list 0 [expr {$clk_period / 2}]]
set at_clk {-clock clk_ports}
set at_reg {-clock reg_clk_ports}
source constraints/interfaces.sdc

# scan_en only changes between shift and capture, at the tester's pace, and
# the shift mode times it against the 10 ns shift clocks. It is cut here, so
# that its fanout gets a buffer tree for load alone, while the scan data paths
# stay timed for hold.
set_false_path -from [get_ports scan_en]
