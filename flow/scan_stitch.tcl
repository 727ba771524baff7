source flow/common.tcl
open_stage global_place {}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top    [expr {[$core yMax] / $dbu}]

# SYNCHRONISERS
# Each synchroniser's first stage goes next to a later stage of its own, which
# keeps the wire between them short and gives its chain a neighbour of the
# same clock.
set first_stages {}
set later_stages [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(.*sync\.)(\w+)\$} [$inst getName] -> prefix stage]} continue
  if {$stage eq "meta"} {
    lappend first_stages $inst $prefix
  } else {
    dict lappend later_stages $prefix $inst
  }
}
foreach {inst prefix} $first_stages {
  if {![dict exists $later_stages $prefix]} continue
  lassign [[lindex [dict get $later_stages $prefix] 0] getLocation] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
}

# Chains are ordered on legal positions, so their hop lengths hold after the
# final detailed placement.
detailed_placement

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [$::block findBTerm [string map {[ \\[ ] \\]} $name]] }
  if {$bterm eq "NULL"} { error "no port $name" }
  return $bterm
}

# Net on an output pin, made if the pin drives nothing yet.
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Removes the cells that drove a net which nothing reads any more, and the
# cells before them that were there only for it (port buffers, ties).
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0} return
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs { remove_dead_drivers $input }
  }
}

proc add_cell {master_name name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# SCAN ELEMENTS
# {name x y clock_net si_iterm qn_iterm} for every scan flop, and for every
# asynchronous flop through the multiplexer that the swap put in front of it.
# The swap leaves the falling-edge tdo flop without one, and off the chains.
set elements {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set master_name [[$inst getMaster] getName]
  if {[string match SDFHx1_* $master_name]} {
    set scan_input [$inst findITerm SI]
  } elseif {[string match DFFASRHQNx1_* $master_name]} {
    set mux [$block findInst [$inst getName]_scan_mux]
    if {$mux eq "NULL"} continue
    set scan_input [$mux findITerm A1]
  } else {
    continue
  }
  lassign [centre $inst] x y
  set clock [[$inst findITerm CLK] getNet]

  # A branch behind a unit's clock gate is the same clock as the tree that
  # feeds the gate, balanced against it and open in shift, so it needs no
  # lockup latch. The gate of reg_clk is followed no further, because reg_clk
  # is a clock of its own.
  while 1 {
    set driver ""
    foreach iterm [$clock getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} break
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [$gate getName] eq "u_reg_icg.u_cell"} break
    set clock [[$gate findITerm CLK] getNet]
  }
  lappend elements [list [$inst getName] $x $y [$clock getName] $scan_input [$inst findITerm QN]]
}
set total [llength $elements]

# SLICES
# Equal counts in x order, so chain lengths differ by one at most. A
# synchroniser's first stage joins the slice of its later stages where a
# slice edge runs between them.
set elements [lsort -real -index 1 $elements]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
  set slice($chain) [lrange $elements $first $last]
  foreach member $slice($chain) { set slice_of([lindex $member 0]) $chain }
}

# STRANDED GROUPS
# Slice edges are straight lines in x, so a few flops at the top of a channel
# between macros can end up with no flop of their own slice within reach, and
# every order of that chain then keeps a hop past the limit. Each slice is
# split into groups of grid cells that lie within reach of each other. A group
# apart from the slice's largest one goes to the slice with the nearest cell,
# and that slice gives the same count back from its flops nearest the donor,
# so chain lengths stay as they were.
set cell_size [expr {$scan_band / 2.0}]
set reach [expr {int(($scan_hop_target - 2.0 * $cell_size) / $cell_size)}]
set offsets {}
for {set dx -$reach} {$dx <= $reach} {incr dx} {
  for {set dy [expr {abs($dx) - $reach}]} {$dy <= $reach - abs($dx)} {incr dy} {
    if {$dx || $dy} { lappend offsets [list $dx $dy] }
  }
}

proc cell_of {member} {
  list [expr {int([lindex $member 1] / $::cell_size)}] [expr {int([lindex $member 2] / $::cell_size)}]
}

proc cell_distance {a b} {
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) * $::cell_size}
}

# Groups of a slice's cells, largest first
proc cell_groups {members} {
  set cells [dict create]
  foreach member $members { dict lappend cells [cell_of $member] $member }
  set groups {}
  set seen [dict create]
  foreach start [dict keys $cells] {
    if {[dict exists $seen $start]} continue
    dict set seen $start 1
    set queue [list $start]
    set group {}
    while {[llength $queue]} {
      set queue [lassign $queue cell]
      lappend group $cell
      lassign $cell column row
      foreach offset $::offsets {
        set next [list [expr {$column + [lindex $offset 0]}] [expr {$row + [lindex $offset 1]}]]
        if {[dict exists $cells $next] && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
    set group_members {}
    foreach cell $group { lappend group_members {*}[dict get $cells $cell] }
    lappend groups [list [llength $group_members] $group $group_members]
  }
  return [lsort -integer -decreasing -index 0 $groups]
}

proc nearest_cell_distance {cells targets} {
  set best 1e9
  foreach cell $cells {
    foreach target $targets { set best [expr {min($best, [cell_distance $cell $target])}] }
  }
  return $best
}

set handed 0
for {set round 0} {$round < 20} {incr round} {
  set moved 0
  for {set donor 0} {$donor < $scan_chains} {incr donor} {
    set groups [cell_groups $slice($donor)]
    foreach group [lrange $groups 1 end] {
      lassign $group count cells members

      # Nearest slice, the donor's own largest group included
      set home_cells [lindex $groups 0 1]
      set best_distance [nearest_cell_distance $cells $home_cells]
      set taker -1
      foreach other [list [expr {$donor - 1}] [expr {$donor + 1}]] {
        if {$other < 0 || $other >= $scan_chains} continue
        set other_cells [lsort -unique [lmap member $slice($other) { cell_of $member }]]
        set distance [nearest_cell_distance $cells $other_cells]
        if {$distance < $best_distance} {
          set best_distance $distance
          set taker $other
        }
      }
      if {$taker < 0} continue

      # Handed over
      set names [dict create]
      foreach member $members { dict set names [lindex $member 0] 1 }
      set slice($donor) [lmap member $slice($donor) { if {[dict exists $names [lindex $member 0]]} continue; set member }]

      # Given back: flops of the taker nearest the donor's largest group,
      # synchroniser stages aside, which stay with their own stages
      set scored {}
      set cell_scores [dict create]
      foreach member $slice($taker) {
        if {[regexp {sync\.} [lindex $member 0]]} continue
        set cell [cell_of $member]
        if {![dict exists $cell_scores $cell]} {
          dict set cell_scores $cell [nearest_cell_distance [list $cell] $home_cells]
        }
        lappend scored [list [dict get $cell_scores $cell] $member]
      }
      set given [lmap entry [lrange [lsort -real -index 0 $scored] 0 [expr {$count - 1}]] { lindex $entry 1 }]
      set given_names [dict create]
      foreach member $given { dict set given_names [lindex $member 0] 1 }
      set slice($taker) [lmap member $slice($taker) { if {[dict exists $given_names [lindex $member 0]]} continue; set member }]
      lappend slice($taker) {*}$members
      lappend slice($donor) {*}$given
      puts [format "scan stitch: %d elements from slice %d to %d, %d given back, %.1f um from the taker" \
        $count $donor $taker [llength $given] $best_distance]
      incr handed $count
      incr moved
    }
  }
  if {!$moved} break
}
puts "scan stitch: $handed elements handed to a neighbouring slice"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach member $slice($chain) { set slice_of([lindex $member 0]) $chain }
}

foreach {inst prefix} $first_stages {
  set name [$inst getName]
  if {![dict exists $later_stages $prefix]} continue
  set home $slice_of([[lindex [dict get $later_stages $prefix] 0] getName])
  set away $slice_of($name)
  if {$home == $away} continue
  set index [lsearch -exact -index 0 $slice($away) $name]
  lappend slice($home) [lindex $slice($away) $index]
  set slice($away) [lreplace $slice($away) $index $index]
}

# PINS UNDER THEIR SLICES
# The scan pins keep the places of the committed pin order, while the slice
# edges follow the placement. Where a pin lies beyond its slice, the slice
# takes the neighbour's element nearest the pin and gives back its own element
# nearest that neighbour, so chain lengths stay as they were.
proc pin_x {name} {
  set box [lindex [[lindex [[port $name] getBPins] 0] getBoxes] 0]
  expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set x [pin_x $name]
    set xs [lmap member $slice($chain) { lindex $member 1 }]
    if {$x < [tcl::mathfunc::min {*}$xs] - 1.0 && $chain > 0} {
      set other [expr {$chain - 1}]
    } elseif {$x > [tcl::mathfunc::max {*}$xs] + 1.0 && $chain < $scan_chains - 1} {
      set other [expr {$chain + 1}]
    } else {
      continue
    }
    set taken [lindex [lsort -real -index 0 [lmap member $slice($other) {
      if {[regexp {sync\.} [lindex $member 0]]} continue
      list [expr {abs([lindex $member 1] - $x) + [lindex $member 2]}] $member
    }]] 0 1]
    set given [lindex [lsort -real -index 0 [lmap member $slice($chain) {
      if {[regexp {sync\.} [lindex $member 0]]} continue
      list [expr {abs([lindex $member 1] - $x)}] $member
    }]] 0 1]
    set slice($other) [lsearch -all -inline -not -exact $slice($other) $taken]
    set slice($chain) [lsearch -all -inline -not -exact $slice($chain) $given]
    lappend slice($chain) $taken
    lappend slice($other) $given
    puts [format "scan stitch: %s at %.1f um, [lindex $taken 0] from slice %d, [lindex $given 0] given back" \
      $name $x $other]
  }
}

# Orders one band's share of a slice: by clock net, starting with the clock
# that the chain arrived on, then in x, alternately left to right.
proc order_band {members clock ascending} {
  set groups [dict create]
  foreach member $members { dict lappend groups [lindex $member 3] $member }
  set names [lsort [dict keys $groups]]
  if {[dict exists $groups $clock]} {
    set names [concat [list $clock] [lsearch -all -inline -not -exact $names $clock]]
  }
  set ordered {}
  foreach name $names {
    set group [lsort -real -index 1 [dict get $groups $name]]
    if {!$ascending} { set group [lreverse $group] }
    lappend ordered {*}$group
    set ascending [expr {!$ascending}]
  }
  return $ordered
}

# Up the west half of each band from the south edge, then down the east half,
# so a chain starts and ends near its scan pins.
proc route_slice {members} {
  global scan_band core_bottom
  set bands [dict create]
  foreach member $members {
    dict lappend bands [expr {int(([lindex $member 2] - $core_bottom) / $scan_band)}] $member
  }
  set west {}
  set east {}
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index 1 [dict get $bands $band]]
    set half [expr {([llength $row] + 1) / 2}]
    lappend west [lrange $row 0 [expr {$half - 1}]]
    lappend east [lrange $row $half end]
  }
  set path {}
  set clock ""
  set ascending 1
  foreach band $west {
    foreach member [order_band $band $clock $ascending] { lappend path $member; set clock [lindex $member 3] }
    set ascending [expr {!$ascending}]
  }
  foreach band [lreverse $east] {
    foreach member [order_band $band $clock $ascending] { lappend path $member; set clock [lindex $member 3] }
    set ascending [expr {!$ascending}]
  }
  return $path
}

# Cost of a hop: its length, with a steep price past the target and a price
# for a change of clock, which costs a lockup latch.
proc hop_cost {a b} {
  global scan_hop_target scan_clock_change_um
  set length [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
  set cost [expr {$length + 10.0 * max(0.0, $length - $scan_hop_target)}]
  if {[lindex $a 3] ne [lindex $b 3]} {
    set cost [expr {$cost + $scan_clock_change_um}]
    if {[regexp {sync\.meta\$} [lindex $a 0]]} { set cost [expr {$cost + 1000.0}] }
  }
  return $cost
}

# 2-opt over each element's nearest neighbours: two hops are swapped for two
# cheaper ones by reversing the stretch between them.
proc shorten_hops {path} {
  global scan_neighbours scan_hop_target
  set count [llength $path]
  if {$count < 4} { return $path }

  # Neighbours from a grid of buckets
  set bucket 10.0
  array set grid {}
  for {set i 0} {$i < $count} {incr i} {
    set member [lindex $path $i]
    lappend grid([expr {int([lindex $member 1] / $bucket)}],[expr {int([lindex $member 2] / $bucket)}]) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    set member [lindex $path $i]
    set column [expr {int([lindex $member 1] / $bucket)}]
    set row [expr {int([lindex $member 2] / $bucket)}]
    set near {}
    for {set dx -1} {$dx <= 1} {incr dx} {
      for {set dy -1} {$dy <= 1} {incr dy} {
        set key [expr {$column + $dx}],[expr {$row + $dy}]
        if {![info exists grid($key)]} continue
        foreach j $grid($key) {
          if {$j != $i} { lappend near [list [hop_cost $member [lindex $path $j]] [lindex $member 0] [lindex [lindex $path $j] 0]] }
        }
      }
    }
    set neighbours([lindex $member 0]) [lmap entry [lrange [lsort -real -index 0 $near] 0 [expr {$scan_neighbours - 1}]] { lindex $entry 2 }]
  }

  for {set pass 0} {$pass < 20} {incr pass} {
    for {set i 0} {$i < $count} {incr i} { set position([lindex [lindex $path $i] 0]) $i }
    set improved 0
    for {set i 0} {$i < $count - 1} {incr i} {
      set a [lindex $path $i]
      set b [lindex $path [expr {$i + 1}]]
      set before [hop_cost $a $b]
      foreach name $neighbours([lindex $a 0]) {
        set j $position($name)
        if {$j > $i + 1} {
          set c [lindex $path $j]
          set d [expr {$j + 1 < $count ? [lindex $path [expr {$j + 1}]] : ""}]
          set old [expr {$before + ($d eq "" ? 0 : [hop_cost $c $d])}]
          set new [expr {[hop_cost $a $c] + ($d eq "" ? 0 : [hop_cost $b $d])}]
          set first [expr {$i + 1}]
          set last $j
        } elseif {$j < $i} {
          set c [lindex $path $j]
          set d [lindex $path [expr {$j + 1}]]
          if {$j + 1 == $i} continue
          set old [expr {$before + [hop_cost $c $d]}]
          set new [expr {[hop_cost $c $a] + [hop_cost $d $b]}]
          set first [expr {$j + 1}]
          set last $i
        } else {
          continue
        }
        if {$new < $old - 1e-6} {
          set path [lreplace $path $first $last {*}[lreverse [lrange $path $first $last]]]
          for {set k $first} {$k <= $last} {incr k} { set position([lindex [lindex $path $k] 0]) $k }
          set a [lindex $path $i]
          set b [lindex $path [expr {$i + 1}]]
          set before [hop_cost $a $b]
          incr improved
        }
      }
    }
    if {!$improved} break
  }

  # Hops still over the target get the same move against every other hop.
  for {set pass 0} {$pass < 3} {incr pass} {
    for {set i 0} {$i < $count - 1} {incr i} {
      set a [lindex $path $i]
      set b [lindex $path [expr {$i + 1}]]
      if {[distance $a $b] <= $scan_hop_target} continue
      set before [hop_cost $a $b]
      set best 0.0
      set move {}
      for {set j 0} {$j < $count - 1} {incr j} {
        if {$j >= $i - 1 && $j <= $i + 1} continue
        set c [lindex $path $j]
        set d [lindex $path [expr {$j + 1}]]
        if {$j > $i} {
          set gain [expr {$before + [hop_cost $c $d] - [hop_cost $a $c] - [hop_cost $b $d]}]
          set stretch [list [expr {$i + 1}] $j]
        } else {
          set gain [expr {$before + [hop_cost $c $d] - [hop_cost $c $a] - [hop_cost $d $b]}]
          set stretch [list [expr {$j + 1}] $i]
        }
        if {$gain > $best + 1e-6} {
          set best $gain
          set move $stretch
        }
      }
      if {$move ne ""} {
        lassign $move first last
        set path [lreplace $path $first $last {*}[lreverse [lrange $path $first $last]]]
      }
    }
  }

  # A stretch of up to three elements that still ends in a hop over the
  # target is moved, either way round, between the two elements where it costs
  # least. A few flops left near a macro corner otherwise kept two long hops
  # that no reversal could shorten.
  for {set pass 0} {$pass < 3} {incr pass} {
    for {set i 0} {$i < $count} {incr i} {
      foreach size {1 2 3} {
        set last [expr {$i + $size - 1}]
        if {$last >= $count} break
        set first_member [lindex $path $i]
        set last_member [lindex $path $last]
        set before [expr {$i > 0 ? [lindex $path [expr {$i - 1}]] : ""}]
        set after [expr {$last + 1 < $count ? [lindex $path [expr {$last + 1}]] : ""}]
        set long 0
        if {$before ne "" && [distance $before $first_member] > $scan_hop_target} { set long 1 }
        if {$after ne "" && [distance $last_member $after] > $scan_hop_target} { set long 1 }
        if {!$long} continue
        set saved 0.0
        if {$before ne ""} { set saved [expr {$saved + [hop_cost $before $first_member]}] }
        if {$after ne ""} { set saved [expr {$saved + [hop_cost $last_member $after]}] }
        if {$before ne "" && $after ne ""} { set saved [expr {$saved - [hop_cost $before $after]}] }
        set stretch [lrange $path $i $last]
        set rest [lreplace $path $i $last]
        set best 0.0
        set move {}
        for {set j 0} {$j < [llength $rest] - 1} {incr j} {
          set c [lindex $rest $j]
          set d [lindex $rest [expr {$j + 1}]]
          set joined [hop_cost $c $d]
          foreach way [list $stretch [lreverse $stretch]] {
            set gain [expr {$saved + $joined - [hop_cost $c [lindex $way 0]] - [hop_cost [lindex $way end] $d]}]
            if {$gain > $best + 1e-6} {
              set best $gain
              set move [list $j $way]
            }
          }
        }
        if {$move ne ""} {
          lassign $move j way
          set path [linsert $rest [expr {$j + 1}] {*}$way]
          break
        }
      }
    }
  }
  return $path
}

proc distance {a b} {
  expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

# A synchroniser's first stage may drive nothing but the next scan flop of
# its own clock: a lockup latch or a scan output after it would be a second
# reader. Such a stage moves in front of a later stage of its synchroniser,
# which stands next to it.
proc keep_first_stages_inside {path} {
  for {set i 0} {$i < [llength $path]} {incr i} {
    set member [lindex $path $i]
    if {![regexp {^(.*sync\.)meta\$} [lindex $member 0] -> prefix]} continue
    set next [lindex $path [expr {$i + 1}]]
    if {$next ne "" && [lindex $next 3] eq [lindex $member 3]} continue

    set rest [lreplace $path $i $i]
    set place [lsearch -glob -index 0 $rest "${prefix}*"]
    if {$place < 0} { error "no later stage of [lindex $member 0] in its chain" }
    set path [linsert $rest $place $member]
  }
  return $path
}

# STITCH
set report [open $build/scan_chains.txt w]
set latches 0
set longest_overall 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set path [keep_first_stages_inside [shorten_hops [route_slice $slice($chain)]]]
  set xs [lmap member $path { lindex $member 1 }]
  set slice_left  [tcl::mathfunc::min {*}$xs]
  set slice_right [tcl::mathfunc::max {*}$xs]

  # scan_in to the first element
  set shift_net [[port "scan_in\[$chain\]"] getNet]
  if {$shift_net eq "NULL"} {
    set shift_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [port "scan_in\[$chain\]"] connect $shift_net
  }

  # Elements in order, a lockup latch wherever the clock net changes
  set clock ""
  set chain_latches 0
  set longest 0.0
  set previous {}
  foreach member $path {
    lassign $member name x y member_clock scan_input scan_output
    if {$clock ne "" && $member_clock ne $clock} {
      lassign $previous previous_name previous_x previous_y
      set latch [add_cell $lockup_cell scan_lockup_${chain}_$chain_latches $previous_x $previous_y]
      [$latch findITerm CLK] connect [$block findNet $clock]
      [$latch findITerm D] connect $shift_net
      set shift_net [output_net [$latch findITerm Q] scan_lockup_q_${chain}_$chain_latches]
      incr chain_latches
    }
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $shift_net
    if {$previous ne ""} {
      set hop [expr {abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
      set longest [expr {max($longest, $hop)}]
    }
    set shift_net [output_net $scan_output ${name}_qn]
    set clock $member_clock
    set previous $member
  }
  incr latches $chain_latches
  set longest_overall [expr {max($longest_overall, $longest)}]

  # Last element to scan_out, in place of the tie that the RTL gave it. The
  # gate keeps scan_out low outside scan mode, as the RTL has it, because the
  # last flops have no reset and would show unknown data after one.
  # The port buffer comes with the gate and is kept, because the port buffers
  # of a later stage pass over an output that case analysis holds constant.
  lassign $previous last_name last_x last_y
  set gate [add_cell $scan_out_gate_cell scan_out_gate_$chain $last_x $last_y]
  [$gate findITerm A] connect $shift_net
  [$gate findITerm B] connect [[port scan_mode] getNet]
  set gated_net [output_net [$gate findITerm Y] scan_out_gated_$chain]
  set buffer [add_cell $scan_out_buffer_cell scan_out_buffer_$chain $last_x $last_y]
  [$buffer findITerm A] connect $gated_net
  set shift_net [output_net [$buffer findITerm Y] scan_out_buffered_$chain]
  $buffer setDoNotTouch 1
  set out_port [port "scan_out\[$chain\]"]
  set tied_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $shift_net
  if {$tied_net ne "NULL"} { remove_dead_drivers $tied_net }

  puts $report [format "chain %2d length %5d latches %3d longest_hop_um %6.2f x %.1f-%.1f" \
    $chain [llength $path] $chain_latches $longest $slice_left $slice_right]
  foreach member $path { puts $report "  [lindex $member 0]" }
}
close $report
write_pin_order scan_stitch
puts "scan stitch: $total elements in $scan_chains chains, $latches lockup latches"
puts [format "scan stitch: longest hop %.1f um" $longest_overall]
if {$longest_overall > $scan_hop_target} {
  puts [format "scan stitch: warning, a hop of %.1f um is over the %.1f um target" $longest_overall $scan_hop_target]
}

global_connect

save_stage scan_stitch
