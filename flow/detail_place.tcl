source flow/common.tcl
open_stage scan_stitch

# PORT BUFFERS
# Every port that switches gets a buffer of its own, scan ports included.
buffer_ports

# DESIGN REPAIR
# The fanout limit gives scan_en, the resets and the configuration nets their
# buffer trees. It lives here and not in the constraints, because sign-off
# holds every mode to Liberty's limits alone.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# LEGALISATION
detailed_placement
check_placement -verbose

save_stage detail_place
write_verilog $build/detail_place.v
