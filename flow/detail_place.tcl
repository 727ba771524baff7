source flow/common.tcl
open_stage spares

# PORT BUFFERS
# Every port that switches gets a buffer of its own, scan ports included. The
# smallest buffer would be a weak HB1xp67, whose delay into a few um of port
# wire the block's Liberty view, which lumps that wire, gave up to 11 ps short.
# Timing-driven global placement leaves chains of its own buffers on some
# input pins, and the port buffering passes over a pin that already drives a
# single buffer. These chains are taken out first, or such a pin gets neither
# a port buffer nor dont_touch, and every later repair may buffer its wire.
set block [ord::get_db_block]
while 1 {
  set placement_buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    if {![$inst isDoNotTouch] && [get_property [get_lib_cells [[$inst getMaster] getName]] is_buffer]} {
      lappend placement_buffers [$inst getName]
    }
  }
  if {$placement_buffers eq ""} break
  remove_buffers [get_cells $placement_buffers]
}
buffer_ports -buffer_cell $port_buffer_cell

# The wire between a pin and its buffer carries dont_touch, to keep repair
# buffers behind the port buffer, because the Liberty view lumps that wire. A
# hold buffer at res_ready's pin had put the view 7.8 ps off the block's own
# hold.
foreach inst [$block getInsts] {
  if {[regexp {^input[0-9]+$} [$inst getName]]} {
    [[$inst findITerm A] getNet] setDoNotTouch 1
  } elseif {[regexp {^output[0-9]+$} [$inst getName]]} {
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}

# MACRO CLOCK GATES
# Each macro's gate stands in the pin channel beside the macro's clock pin, so
# the gated clock wire is a few um long and the tree balances the gate's input
# against the registers that talk to the macro.
set dbu [$block getDbUnitsPerMicron]
set gates 0
foreach gate [$block getInsts] {
  if {![regexp {^(.*)\.u_macro_icg\.u_cell$} [$gate getName] -> wrapper]} continue
  set macro [$block findInst $wrapper.u_ram]
  if {$macro eq "NULL"} { error "no macro beside [$gate getName]" }
  set pin [[$macro findITerm clk] getBBox]
  set macro_box [$macro getBBox]
  set gate_width [[$gate getMaster] getWidth]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin xMin] <= [$macro_box xMin]} {
    set x [expr {[$macro_box xMin] - $gate_width - round(2 * $macro_halo * $dbu)}]
  } else {
    set x [expr {[$macro_box xMax] + round(2 * $macro_halo * $dbu)}]
  }
  $gate setLocation $x [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED
  incr gates
}
if {$gates != 20} { error "expected 20 macro clock gates, found $gates" }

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
# which had moved some 7 um along the edge, and the macro clock gates theirs
# by the clock pins.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]] || [string match *.u_macro_icg.u_cell [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

save_stage detail_place
write_verilog $build/detail_place.v
