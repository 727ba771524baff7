# CLOCK ARRIVAL AT THE REGISTERS
# Insertion delay of every register's clock pin, and the offset from the
# mean of the registers on each port's paths.
set arrival [dict create]
foreach clock_pin [all_registers -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $clock_pin]]

  # Spare flops have their clock pins tied low.
  set clocks [get_property $clock_pin clocks]
  if {![llength $clocks]} {
    if {[string match spare_* $cell]} continue
    error "register $cell has no clock"
  }
  set clock [get_property [lindex $clocks 0] full_name]
  # The earlier edge at the pin is the insertion delay, also behind an inverter.
  set time [expr {min([get_property $clock_pin arrival_max_rise], [get_property $clock_pin arrival_max_fall])}]
  dict set arrival $cell [list $clock $time]
}
set channel [open $report a]
puts $channel "\nclock insertion delay at the registers, $report_corner corner (ps)"
puts $channel [format "%-8s %8s %8s %8s %8s %7s" clock registers min mean max skew]
foreach clock {clk reg_clk tck} {
  set times [lmap {cell entry} $arrival { if {[lindex $entry 0] ne $clock} continue; lindex $entry 1 }]
  set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $channel [format "%-8s %8d %8.1f %8.1f %8.1f %7.1f" $clock [llength $times] $low $mean($clock) $high [expr {$high - $low}]]
}

puts $channel "\nregisters on port paths, offset from their clock's mean (ps)"
puts $channel [format "%-16s %-8s %9s %8s %8s" port clock registers earliest latest]
foreach port_object [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port_object] in {clk tck}} continue
  set port [get_full_name $port_object]
  if {[get_property $port_object direction] eq "input"} {
    set ends [get_fanout -from $port_object -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port_object -startpoints_only -flat]
  }
  set offsets [dict create]
  foreach pin $ends {
    set cells [get_cells -quiet -of_objects $pin]
    if {![llength $cells]} continue
    set cell [get_full_name $cells]
    if {![dict exists $arrival $cell]} continue
    lassign [dict get $arrival $cell] clock time
    dict lappend offsets $clock [expr {$time - $mean($clock)}]
  }
  dict for {clock values} $offsets {
    puts $channel [format "%-16s %-8s %9d %8.1f %8.1f" $port $clock [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
close $channel
