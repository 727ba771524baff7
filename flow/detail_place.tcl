source flow/common.tcl
open_stage spares

# PORT BUFFERS
# Every port that switches gets a buffer of its own, scan ports included. The
# smallest buffer would be a weak HB1xp67, whose delay into a few um of port
# wire the block's Liberty view, which lumps that wire, gave up to 11 ps short.
buffer_ports -buffer_cell $port_buffer_cell

# The wire between a pin and its buffer carries dont_touch, to keep repair
# buffers behind the port buffer, because the Liberty view lumps that wire. A
# hold buffer at res_ready's pin had put the view 7.8 ps off the block's own
# hold. Setup repair still rebuffers about ten input pins, whose views stay
# within 6 ps.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^input[0-9]+$} [$inst getName]]} {
    [[$inst findITerm A] getNet] setDoNotTouch 1
  } elseif {[regexp {^output[0-9]+$} [$inst getName]]} {
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}

# DESIGN REPAIR
# The fanout limit gives scan_en, the resets and the configuration nets their
# buffer trees. It lives here and not in the constraints, because sign-off
# holds every mode to Liberty's limits alone.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# LEGALISATION
detailed_placement

# TIMING REPAIR
# Setup repair on the legal placement, as before a clock tree. Registers are
# never copied, so equivalence and the RTL check still pair them one to one.
# While a few ends miss by far, the repair still closes those within reach.
set_opt_config -copy_registers off -keep_reset_gates 1 -close_reachable 1 \
  -area_per_period $area_per_period
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Port buffers keep their places by the pins through the later legalisations,
# which had moved some 7 um along the edge.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

save_stage detail_place
write_verilog $build/detail_place.v
