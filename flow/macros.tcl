source flow/common.tcl
open_stage floorplan

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / $dbu}]
set core_right  [expr {[$core xMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top    [expr {[$core yMax] / $dbu}]

proc snap {value step} { expr {$step * floor($value / $step + 1e-6)} }

# FIND THE MACROS
# Bus brackets in instance names are escaped in the database.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {g_row\\?\[(\d+)\\?\]\.u_(left|right)\.} $name -> row side]} {
    set line_buffer($row,$side) $name
  } elseif {[regexp {g_bank\\?\[(\d+)\\?\]\.} $name -> bank]} {
    set fifo($bank) $name
  }
}
if {[array size line_buffer] != 16 || [array size fifo] != 4} {
  error "expected 16 line-buffer and 4 FIFO macros, found [array size line_buffer] and [array size fifo]"
}
set lb_master   [[$block findInst $line_buffer(0,left)] getMaster]
set fifo_master [[$block findInst $fifo(0)] getMaster]
set lb_width    [expr {[$lb_master getWidth] / $dbu}]
set lb_height   [expr {[$lb_master getHeight] / $dbu}]
set fifo_width  [expr {[$fifo_master getWidth] / $dbu}]
set fifo_height [expr {[$fifo_master getHeight] / $dbu}]

# FIFO BLOCK
# Two mirrored columns whose pin edges face each other, two banks high, flush
# with the north edge near the east end. The banks of a column stand apart,
# because pins at an edge that abuts the other bank can't be entered. Bank j sits in column j % 2 and row
# j / 2 from the top. Macro corners stay on the M4 track grid.
set fifo_block_width [expr {2 * $fifo_width + $lb_pin_channel}]
set fifo_left [snap [expr {$core_right - $fifo_edge_gap - $fifo_block_width}] $site_width]
set fifo_y(0) [snap [expr {$core_top - $fifo_height}] $macro_grid]
set fifo_y(1) [snap [expr {$fifo_y(0) - $fifo_height - $fifo_stack_gap}] $macro_grid]
for {set bank 0} {$bank < 4} {incr bank} {
  set column [expr {$bank % 2}]
  set x [expr {$column ? $fifo_left + $fifo_width + $lb_pin_channel : $fifo_left}]
  set y $fifo_y([expr {$bank / 2}])
  place_macro -macro_name $fifo($bank) -location [list [snap $x $site_width] $y] \
    -orientation [expr {$column ? "R0" : "MY"}] -exact
}

# LINE-BUFFER ROW
# Eight pairs flush with the north edge. In each pair u_left is mirrored, so
# both pin edges face the channel between them. The pairs spread evenly
# between the west edge and the FIFO block where the gaps between their backs
# are wide enough for logic, and stand back to back from the west edge if not.
set pair_width [expr {2 * $lb_width + $lb_pin_channel}]
set row_left  [expr {$core_left + $macro_edge_gap}]
set row_right [expr {$fifo_left - $macro_edge_gap}]
set pair_pitch [expr {($row_right - $row_left) / 8.0}]
if {$pair_pitch - $pair_width < $back_gap_min} {
  set pair_pitch $pair_width
}
set lb_y [snap [expr {$core_top - $lb_height}] $macro_grid]
for {set row 0} {$row < 8} {incr row} {
  set x [snap [expr {$row_left + $row * $pair_pitch}] $site_width]
  place_macro -macro_name $line_buffer($row,left) -location [list $x $lb_y] -orientation MY -exact
  set x [snap [expr {$x + $lb_width + $lb_pin_channel}] $site_width]
  place_macro -macro_name $line_buffer($row,right) -location [list $x $lb_y] -orientation R0 -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# PIN CHANNELS
# Soft blockages keep global placement out of the channels between facing pin
# edges, so the macro pins keep room for their wires. Legalisation may still
# use them, and the taps in them stay legal.
set facing [list $fifo(0) $fifo(1) $fifo(2) $fifo(3)]
for {set row 0} {$row < 8} {incr row} { lappend facing $line_buffer($row,left) $line_buffer($row,right) }
foreach {first second} $facing {
  set west [[$block findInst $first] getBBox]
  set east [[$block findInst $second] getBBox]
  create_blockage -soft -region [list \
    [expr {[$west xMax] / $dbu}] [expr {[$west yMin] / $dbu}] [expr {[$east xMin] / $dbu}] [expr {[$east yMax] / $dbu}]]
}

# WEST END
# The 2.16 um between the core's west edge and the first macro holds only the
# rows' end cells. Global placement had put stray cells there, which
# legalisation then moved to the top of the first pin channel, 40 um and more
# from any other scan flop, so a soft blockage keeps it out.
create_blockage -soft -region [list $core_left $lb_y $row_left $core_top]

save_stage macros
