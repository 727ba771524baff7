source constraints/clocks.sdc

# CASE ANALYSIS
# scan_mode is static in every mode. At 0 the reset synchronisers are in the
# path, as in every mode that times the resets.
set_case_analysis 0 [get_ports scan_mode]

# Synthesis and layout see the functional and BIST modes at once: bist_own is
# left free, so the BIST paths are built for the functional clock too.
source /opt/signoff/sdc.tcl
source constraints/interfaces.sdc

# scan_en only changes between shift and capture, at the tester's pace. It is
# cut here, so that its fanout gets a buffer tree for load alone, while the
# scan data paths stay timed for hold.
set_false_path -from [get_ports scan_en]
