source flow/common.tcl

proc fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set db           [env_or POWER_DB $build/final.odb]
set scope        [env_or POWER_SCOPE suhl_sde_tb/dut]
set runs         [env_or POWER_RUNS ""]
set macro_mw     [env_or POWER_MACRO_MW ""]
set min_coverage [env_or POWER_MIN_COVERAGE 95.0]
set report       [env_or POWER_REPORT ""]
set_thread_count [env_or POWER_THREADS $threads]

if {![file exists $db]} { fail "no database $db" }
if {[llength $runs] == 0 || [llength $runs] % 3 != 0} {
  fail "POWER_RUNS must hold triples of name, activity file and simulation log"
}

# DESIGN AND CONSTRAINTS
# Before the clock tree the clk port drives every register directly, and a
# propagated clock would price each clock pin at that slew, far outside the
# Liberty tables. The clocks then stay ideal.
read_db $db
read_libraries
set clock_sinks [llength [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]]
set ::clock_tree_built [expr {$clock_sinks < 1000}]
read_sdc constraints/func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set clocks ideal
}

# PARASITICS
# A routed database is extracted, and a placed one is estimated from the
# placement, so the script also runs before the route stages exist.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [env_or POWER_SPEF $build/power/power.spef]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# LOCKED MACRO POWER
# Each macro instance gets the figure of the limits file on top of the power
# of its view, as the sign-off adds it.
set macro_extra_w 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set macro_extra_w [expr {$macro_extra_w + [dict get $macro_mw $master] * 1e-3}]
    incr macro_count
  }
}
if {$macro_count == 0} { fail "no instance of [dict keys $macro_mw] in $db" }

# WINDOWS
# The simulation log gives the window that the dump covers, in ps.
proc read_window {log} {
  if {![file readable $log]} { fail "no simulation log $log" }
  set text [read [set channel [open $log]]]
  close $channel
  if {![regexp -line {^BENCH PASS$} $text]} { fail "$log has no BENCH PASS" }
  if {![regexp -line {POWER WINDOW from (\d+)} $text -> from]} { fail "$log opens no window" }
  if {![regexp -line {POWER WINDOW to (\d+) after (\d+) cycles} $text -> to cycles]} { fail "$log closes no window" }
  return [list $from $to $cycles]
}

proc clear_activity {} {
  unset_power_activity -pins [get_pins -hierarchical *]
  unset_power_activity -input_ports [all_inputs -no_clocks]
}

# Share of all pins whose activity came from the dump.
proc dump_coverage {} {
  sta::redirect_string_begin
  report_activity_annotation
  set text [sta::redirect_string_end]
  set total 0
  set dumped 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
      incr total $count
      if {$source in {vcd saif}} { incr dumped $count }
    }
  }
  if {$total == 0} { fail "report_activity_annotation counted no pins" }
  return [expr {100.0 * $dumped / $total}]
}

# WORKLOADS
set rows {}
set failures {}
foreach {name activity log} $runs {
  lassign [read_window $log] from to cycles
  if {![file readable $activity] || [file size $activity] == 0} { fail "$name: no activity in $activity" }

  clear_activity
  if {[catch {read_vcd -nets -scope $scope -begin_time $from -end_time $to $activity} message]} {
    fail "$name: $activity could not be read: $message"
  }
  set coverage [dump_coverage]
  if {$coverage < $min_coverage} {
    lappend failures [format "%s covers %.1f%% of pins, under %.1f%%" $name $coverage $min_coverage]
  }

  set power [sta::design_power [sta::cmd_scene]]
  lassign [lrange $power 0 3] internal switching leakage cells
  set views [lindex $power 19]
  set total [expr {$cells + $macro_extra_w}]
  lappend rows [list $name $from $to $cycles $coverage $internal $switching $leakage $macro_extra_w $total $views]
}

# TABLE
set format "%-10s %17s %8s %9s %9s %9s %9s %9s %9s"
set lines [list [format $format workload "window (ns)" cycles "pins %" internal switching leakage macro total]]
foreach row $rows {
  lassign $row name from to cycles coverage internal switching leakage macro total
  set window [format "%.1f-%.1f" [expr {$from / 1000.0}] [expr {$to / 1000.0}]]
  lappend lines [format $format $name $window $cycles [format %.1f $coverage] \
    {*}[lmap watts [list $internal $switching $leakage $macro $total] { format %.2f [expr {$watts * 1e3}] }]]
}
set peak [lindex [lsort -real -decreasing -index 9 $rows] 0 0]
lappend lines "power in mW at the SS corner, $clocks clocks, parasitics $parasitics"
lappend lines "macro: locked figure of $macro_count macros, added to their views' own power of\
  [join [lmap row $rows { format "%.2f (%s)" [expr {[lindex $row 10] * 1e3}] [lindex $row 0] }] {, }]"
if {[llength $failures] > 0} {
  lappend lines "peak workload: not judged, a dump falls short"
} else {
  lappend lines "peak workload: $peak"
}

puts [join $lines "\n"]
if {$report ne ""} {
  set channel [open $report w]
  puts $channel [join $lines "\n"]
  close $channel
}

if {[llength $failures] > 0} {
  foreach failure $failures { puts "POWER FAIL: $failure" }
  exit 1
}
