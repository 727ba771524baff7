source flow/common.tcl
open_stage macros

set block [ord::get_db_block]

# HELD PINS
# Every signal pin keeps the place of release 1.0, which flow/pin_order.txt
# records, so that a later base release drops into the same place at the top.
# The file gives each pin's layer and the centre of its shape.
set held [open flow/pin_order.txt]
set count 0
while {[gets $held line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line edge index name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  incr count
}
close $held
set signal_pins [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
if {$count != $signal_pins} { error "flow/pin_order.txt places $count pins, the netlist has $signal_pins" }

write_pin_order pins

save_stage pins
