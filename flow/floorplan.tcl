source flow/common.tcl

read_lefs
read_libraries
read_verilog $build/synth.v
link_design $design
read_timing

# CORE SIZE
# Cells and macros fill the start utilisation of the core, and the die is
# aspect_ratio times wider than high. The core height is a whole number of
# 8-row steps, which keeps the core edges on the M4 track grid too.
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
set core_target [expr {($cell_area + $macro_area) / $start_utilisation}]

# (aspect * h - 2m) * (h - 2m) = core area, solved for the die height h
set m $core_margin
set a $aspect_ratio
set die_guess [expr {(2 * $m * ($a + 1) + sqrt(pow(2 * $m * ($a + 1), 2) - 4 * $a * (4 * $m * $m - $core_target))) / (2 * $a)}]
set step [expr {8 * $row_height}]
set core_height [expr {$step * round(($die_guess - 2 * $m) / $step)}]
set core_width  [expr {$site_width * round($core_target / $core_height / $site_width)}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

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
