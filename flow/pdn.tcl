source flow/common.tcl
open_stage taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 as the cell rows want them, M7 to
# carry the current up, and M8 and M9 at the bump pitch. Each rail's bumps
# stand bump_pitch apart, VSS half a pitch from VDD.
set half_pitch [expr {$bump_pitch / 2}]
set bump_spacing [expr {$half_pitch - $bump_strap_width}]
set bump_offset [expr {$half_pitch / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $bump_strap_width -spacing $bump_spacing -pitch $bump_pitch -offset $bump_offset
add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing $bump_spacing -pitch $bump_pitch -offset $bump_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default cut arrays between M6 and M7, and between M8 and M9, break the
# via spacing rules of the kit's deck, so their pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# MACRO GRID
# The fakeram supply pins are M4 stripes, reached from the M5 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo [lrepeat 4 $macro_halo] -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# BUMPS
# The supply bumps sit on the M9 straps, one every bump_pitch along each.
set bumps [open $build/bumps.txt w]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      set low  [expr {[$wire yMin] / double($dbu)}]
      set high [expr {[$wire yMax] / double($dbu)}]
      set first [expr {$net eq "VDD" ? $bump_offset : $bump_offset + $half_pitch}]
      for {set y $first} {$y < $high} {set y [expr {$y + $bump_pitch}]} {
        if {$y > $low} { puts $bumps [format "%s M9 %.3f %.3f" $net $x $y] }
      }
    }
  }
}
close $bumps

save_stage pdn
