source flow/common.tcl

# The scan enable's path in the shift mode, one corner a session: slack to
# every load beyond the 5 ns outside, and the tree's insertion delay from the
# pin to the nearest and the farthest load.
set corner [expr {[info exists ::env(PORT_CORNER)] ? $::env(PORT_CORNER) : "slow"}]

open_corners final [list $corner]
set ::clock_tree_built 1
read_timing constraints/shift.sdc
set_propagated_clock [all_clocks]
read_spef $build/final_$corner.spef

puts "scan_en, shift mode, $corner corner"
foreach check {max min} {
  set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $check] 0]
  puts [format "worst %s slack %.1f ps at %s" [expr {$check eq "max" ? "setup" : "hold"}] \
          [expr {[get_property $path slack]}] [get_full_name [get_property $path endpoint]]]
}

# INSERTION
# Arrival at each endpoint less the arrival at the pin, both after the input
# delay, so the figure is the tree's own.
set latest 0.0
set earliest 1e9
foreach check {max min} {
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $check -group_path_count 100000 -endpoint_path_count 1] {
    set points [get_property $path points]
    set end   [get_property $path arrival]
    set in    [get_property [lindex $points 1] arrival]
    set delay [expr {$end - $in}]
    if {$check eq "max"} { set latest [expr {max($latest, $delay)}] } else { set earliest [expr {min($earliest, $delay)}] }
  }
}
puts [format "insertion from the pin: %.1f ps to the nearest load (min), %.1f ps to the farthest (max)" $earliest $latest]
