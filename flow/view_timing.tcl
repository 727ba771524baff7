set corner $::env(VIEW_CORNER)
set side   $::env(VIEW_SIDE)

# BLOCK OR VIEW
# The block is timed on its final database and SPEF with the functional
# constraints, read after the SPEF as the sign-off reads them. The view is
# timed in the wrapper, with the kit's cells of the same corner.
if {$side eq "block"} {
  source flow/common.tcl
  open_corners final [list $corner]
  set ::clock_tree_built 1
  read_spef $build/final_$corner.spef
  read_timing constraints/func.sdc
  set_propagated_clock [all_clocks]

  # Loads set after a SPEF are only timed once it is read again.
  read_spef $build/final_$corner.spef
  set prefix ""
  set objects [get_ports *]
} else {
  source flow/settings.tcl
  set kit_corner [dict get {slow SS fast FF} $corner]
  read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_2*.lib.gz]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${kit_corner}_nldm_220123.lib
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(VIEW_NETLIST)
  link_design ${design}_views
  read_sdc $::env(VIEW_SDC)
  set prefix u_block/
  set objects [get_pins u_block/*]
}

# PORTS
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
set ports {}
foreach object $objects {
  set name [string range [get_full_name $object] [string length $prefix] end]
  set direction [get_property $object direction]
  if {$direction in {input output} && $name ni $clock_sources} { lappend ports [list $name $direction] }
}

# PATHS
# An input's paths to every register it reaches, for each edge at the port.
# An output's latest and earliest path from each clock edge, for each edge at
# the port. The view's checks depend on the edge, so both are reported.
set out $::env(VIEW_OUT)
file mkdir [file dirname $out]
set report [open $out w]
puts $report "side $side corner $corner ports [llength $ports]"
close $report
foreach port $ports {
  lassign $port name direction
  if {$side eq "block"} {
    set object [get_ports $name]
    set at [dict get {input from output to} $direction]
  } else {
    set object [get_pins $prefix$name]
    set at [dict get {input to output through} $direction]
  }
  foreach check {max min} {
    set report [open $out a]
    puts $report "port $name $direction $check"
    close $report
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        report_checks -${edge}_$at $object -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
          -format full_clock_expanded -digits 3 >> $out
        continue
      }
      foreach clock [all_clocks] {
        foreach launch {rise fall} {
          report_checks -${launch}_from $clock -${edge}_$at $object -path_delay $check -endpoint_path_count 1 \
            -format full_clock_expanded -digits 3 >> $out
        }
      }
    }
  }
}
