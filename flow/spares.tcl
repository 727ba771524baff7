source flow/common.tcl
open_stage scan_stitch {}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / $dbu}]
set core_right  [expr {[$core xMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]

# ROWS AND OBSTACLES
# A cluster goes on whole sites of a row piece and clear of the taps, which
# are fixed already. The block's own cells are still movable and make way for
# it in the next legalisation.
set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_pieces [list [expr {[$box yMin] / $dbu}] [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [$row getOrient]]
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}

# Orientation of the row piece that holds x0 to x1 at height y, or empty.
proc row_orient {y x0 x1} {
  foreach piece $::row_pieces {
    lassign $piece row_y row_x0 row_x1 orient
    if {abs($row_y - $y) < 1e-4 && $x0 >= $row_x0 - 1e-4 && $x1 <= $row_x1 + 1e-4} { return $orient }
  }
  return ""
}

proc span_is_free {y x0 x1} {
  if {[row_orient $y $x0 $x1] eq ""} { return 0 }
  set y1 [expr {$y + $::row_height}]
  foreach box [concat $::obstacles $::taken] {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 - 1e-4 && $x1 > $bx0 + 1e-4 && $y < $by1 - 1e-4 && $y1 > $by0 + 1e-4} { return 0 }
  }
  return 1
}

proc snap_site {x} { expr {$::core_left + $::site_width * round(($x - $::core_left) / $::site_width)} }
proc snap_row {y} { expr {$::core_bottom + $::row_height * round(($y - $::core_bottom) / $::row_height)} }

# Places rows of masters, each row a list of {master name}, as one block whose
# lower left corner is the free position nearest to x y, with the cells
# abutted. The cells are fixed, so later legalisations move only the block's
# own cells around them.
set taken {}
proc place_cluster {rows x y} {
  set widths {}
  foreach row $rows {
    set width 0.0
    foreach cell $row { set width [expr {$width + [[$::db findMaster [lindex $cell 0]] getWidth] / $::dbu}] }
    lappend widths $width
  }
  set width [tcl::mathfunc::max {*}$widths]
  set height [expr {[llength $rows] * $::row_height}]

  # A target inside a macro moves below it, because the search stays within
  # a few rows and the macros stand on the north side of the core.
  foreach box $::obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1 && $by1 - $by0 > 10 * $::row_height} {
      set y [expr {$by0 - $height}]
    }
  }
  set x0 [snap_site [expr {$x - $width / 2}]]
  set y0 [snap_row [expr {$y - $height / 2}]]
  for {set step 0} {$step < 2000} {incr step} {
    # Search outwards, first along the row, then one row up and down.
    set dx [expr {(($step % 200 + 1) / 2) * (($step % 2) ? 1 : -1) * $::site_width}]
    set dy [expr {(($step / 200 + 1) / 2) * ((($step / 200) % 2) ? 1 : -1) * $::row_height}]
    set cx [expr {$x0 + $dx}]
    set cy [expr {$y0 + $dy}]
    set free 1
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set row_y [expr {$cy + $index * $::row_height}]
      if {![span_is_free $row_y $cx [expr {$cx + [lindex $widths $index]}]]} { set free 0; break }
    }
    if {$free} break
  }
  if {!$free} { error "no room for a cluster at $x $y" }
  set placed {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set row_y [expr {$cy + $index * $::row_height}]
    set cell_x $cx
    set orient [row_orient $row_y $cx [expr {$cx + [lindex $widths $index]}]]
    foreach cell [lindex $rows $index] {
      lassign $cell master_name name
      set master [$::db findMaster $master_name]
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} { set inst [odb::dbInst_create $::block $master $name] }
      $inst setOrient $orient
      $inst setLocation [expr {round($cell_x * $::dbu)}] [expr {round($row_y * $::dbu)}]
      $inst setPlacementStatus FIRM
      lappend placed $inst
      set cell_x [expr {$cell_x + [$master getWidth] / $::dbu}]
    }
    lappend ::taken [list $cx $row_y [expr {$cx + [lindex $widths $index]}] [expr {$row_y + $::row_height}]]
  }
  return $placed
}

# MACRO ROW
# Line-buffer macros by row and side, as the macro stage found them, and the
# outline of the FIFO block.
set band_top 1e9
set fifo_left 1e9
set fifo_right 0.0
set fifo_bottom 1e9
set fifo_top 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set band_top [expr {min($band_top, [$box yMin] / $dbu)}]
  if {[regexp {g_row\\?\[(\d+)\\?\]\.u_(left|right)\.} [$inst getName] -> row side]} {
    set line_buffer($row,$side) $box
  } else {
    set fifo_left   [expr {min($fifo_left, [$box xMin] / $dbu)}]
    set fifo_right  [expr {max($fifo_right, [$box xMax] / $dbu)}]
    set fifo_bottom [expr {min($fifo_bottom, [$box yMin] / $dbu)}]
    set fifo_top    [expr {max($fifo_top, [$box yMax] / $dbu)}]
  }
}
set band_top [expr {$band_top - $macro_halo}]
set lb_box $line_buffer(0,left)
set gap_y [expr {([$lb_box yMin] + [$lb_box yMax]) / 2.0 / $dbu}]

# GROUP SITES
# A grid over the logic band beneath the macro row, then one group in the
# middle of each gap between the backs of two line-buffer pairs, of the gap
# between the last pair and the FIFO block, and of the strip east of that
# block, where the output FIFO's logic stands.
set sites {}
set band_height [expr {$band_top - $core_bottom}]
set column_pitch [expr {($core_right - $core_left) / $spare_columns}]
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row 0} {$row < $spare_rows} {incr row} {
    lappend sites [list [expr {$core_left + ($column + 0.5) * $column_pitch}] \
                        [expr {$core_bottom + ($row + 0.5) * $band_height / $spare_rows}]]
  }
}
for {set row 0} {$row < 8} {incr row} {
  set west [expr {[$line_buffer($row,right) xMax] / $dbu + $macro_halo}]
  set east [expr {$row < 7 ? [$line_buffer([expr {$row + 1}],left) xMin] / $dbu : $fifo_left}]
  set east [expr {$east - $macro_halo}]
  lappend sites [list [expr {($west + $east) / 2}] $gap_y]
}
lappend sites [list [expr {($fifo_right + $macro_halo + $core_right) / 2}] [expr {($fifo_bottom + $fifo_top) / 2}]]

# SPARE GROUPS
# Two rows of cells, each ending in the tie cell that holds the inputs of the
# cells listed for it. Outputs stay open, and the flops' clocks are tied too,
# so neither the clock trees nor the scan chains take them.
set group 0
foreach site $sites {
  set prefix [format "spare_g%02d" $group]
  set rows {}
  set counts [dict create]
  foreach row $spare_group_rows {
    set cells {}
    foreach master_name $row {
      set type [lindex [split $master_name _] 0]
      dict incr counts $type
      lappend cells [list $master_name ${prefix}_${type}_[dict get $counts $type]]
    }
    lappend rows $cells
  }
  set placed [place_cluster $rows {*}$site]

  set tie_index 0
  foreach row $rows {
    set tie [$block findInst [lindex $row end 1]]
    set net [odb::dbNet_create $block ${prefix}_tie_[incr tie_index]]
    [$tie findITerm L] connect $net
    foreach cell [lrange $row 0 end-1] {
      set inst [$block findInst [lindex $cell 1]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { $iterm connect $net }
      }
    }
    $net setDoNotTouch 1
  }

  # The flops stay free of dont_touch, which the tree builder refuses.
  foreach inst $placed {
    if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }
  incr group
}
puts "spare groups: $group, cells [llength [get_cells spare_*]]"

# REVISION CELLS
# The tie pairs of the revision side by side near the TAP's cells, fixed, so
# a metal revision moves a bit from one tie to the other.
set tap_x 0.0
set tap_y 0.0
set tap_cells 0
foreach inst [$block getInsts] {
  if {![string match u_tap.* [$inst getName]]} continue
  set box [$inst getBBox]
  set tap_x [expr {$tap_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set tap_y [expr {$tap_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  incr tap_cells
}
if {$tap_cells == 0} { error "no cell of u_tap found" }
foreach inst [$block getInsts] {
  if {[regexp {^u_rev\.g_bit\\?\[(\d)\\?\]\.u_(high|low)$} [$inst getName] -> bit side]} {
    set revision_tie($bit,$side) $inst
  }
}
if {[array size revision_tie] != 8} { error "expected 8 revision ties, found [array size revision_tie]" }
set pairs {}
for {set bit 0} {$bit < 4} {incr bit} {
  foreach side {high low} {
    set inst $revision_tie($bit,$side)
    lappend pairs [list [[$inst getMaster] getName] [$inst getName]]
  }
}
foreach inst [place_cluster [list $pairs] [expr {$tap_x / $tap_cells}] [expr {$tap_y / $tap_cells}]] {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { [$iterm getNet] setDoNotTouch 1 }
  }
}

save_stage spares
