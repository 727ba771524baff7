source flow/common.tcl
open_stage macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left  [expr {[$core xMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]

# CLOCK
place_pin -pin_name clk -layer $pin_layer_v -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# SCAN CHAINS
# Chain c serves the c-th vertical slice. It enters at a quarter of the slice
# and leaves at three quarters, so it can run up one half and down the other.
set slice [expr {$core_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set left [expr {$core_left + $chain * $slice}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_v \
    -location [list [expr {$left + 0.25 * $slice}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_v \
    -location [list [expr {$left + 0.75 * $slice}] 0] -force_to_die_boundary
}

# EDGES
# Pixels enter on the west and results leave on the east. Registers, the TAP,
# scan control and the resets are on the south edge with the clock.
set west  [get_ports {pix_valid pix_ready pix_data[*] pix_sof pix_eol pix_eof}]
set east  [get_ports {res_valid res_ready res_data[*]}]
set south [get_ports {axil_* tck trst_n tms tdi tdo scan_en scan_mode rst_n reg_rst_n}]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -corner_avoidance $pin_corner_gap

write_pin_order pins

save_stage pins
