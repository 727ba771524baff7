source flow/common.tcl

read_lefs
read_libraries
read_verilog $build/synth.v
link_design $design
read_timing

# CORE SIZE
# The frozen outline, with the core a whole number of sites wide and of 8-row
# steps high, which keeps the core edges on the M4 track grid too.
lassign $die_size die_width die_height
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set step [expr {8 * $row_height}]
foreach {length pitch} [list $core_width $site_width $core_height $step] {
  if {abs($length / $pitch - round($length / $pitch)) > 1e-6} {
    error "core side $length um is not a whole number of $pitch um steps"
  }
}

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# CORE OUTLINE
set utilisation [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set outline [open $build/floorplan.json w]
puts $outline [format {{
  "die": [0, 0, %.3f, %.3f],
  "core": [%.3f, %.3f, %.3f, %.3f],
  "cell_area_um2": %.1f,
  "macro_area_um2": %.1f,
  "utilisation": %.4f
}} $die_width $die_height $core_margin $core_margin \
   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}] \
   $cell_area $macro_area $utilisation]
close $outline
puts [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilisation %.1f%%" \
  $core_width $core_height $cell_area $macro_area [expr {100 * $utilisation}]]

save_stage floorplan
