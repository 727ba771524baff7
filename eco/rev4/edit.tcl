set block [ord::get_db_block]

proc eco_stop {message} { error "edit rev4: $message" }

# Revision 3 to 4: bits 0 and 1 go to their low ties, bit 2 to its high tie.
# Each bit's readers move from the net of the tie that drives them to the net
# of the bit's other tie, which drives nothing in the base.
set changes {0 low 1 low 2 high}

proc tie_net {block bit side} {
  set name "u_rev.g_bit\\\[$bit\\\].u_$side"
  set tie [$block findInst $name]
  if {$tie eq "NULL"} { eco_stop "no instance $name" }
  set master [expr {$side eq "high" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
  if {[[$tie getMaster] getName] ne $master} { eco_stop "$name is a [[$tie getMaster] getName], not a $master" }
  set net [[$tie findITerm [expr {$side eq "high" ? "H" : "L"}]] getNet]
  if {$net eq "NULL"} { eco_stop "$name drives no net" }
  if {[llength [$net getBTerms]] > 0} { eco_stop "[$net getName] reaches a port" }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $tie && [$iterm isOutputSignal]} {
      eco_stop "[$net getName] has a second driver, [[$iterm getInst] getName]"
    }
  }
  return [list $tie $net]
}

foreach {bit side} $changes {
  set other [expr {$side eq "high" ? "low" : "high"}]
  lassign [tie_net $block $bit $other] old_tie old_net
  lassign [tie_net $block $bit $side] new_tie new_net

  set readers [lmap iterm [$old_net getITerms] { if {[$iterm getInst] eq $old_tie} continue; set iterm }]
  if {[llength $readers] == 0} {
    if {[llength [$new_net getITerms]] > 1} { eco_stop "bit $bit already reads its $side tie, so the edit has been made" }
    eco_stop "bit $bit has no reader on [$old_net getName]"
  }
  if {[llength [$new_net getITerms]] > 1} { eco_stop "[$new_net getName] of bit $bit has readers already" }

  # odb refuses to rewire nets under dont_touch, so it is lifted for the edit
  # and set again on both nets.
  foreach net [list $old_net $new_net] { $net setDoNotTouch 0 }
  foreach iterm $readers {
    $iterm disconnect
    $iterm connect $new_net
  }
  foreach net [list $old_net $new_net] { $net setDoNotTouch 1 }
  puts "edit rev4: bit $bit, [llength $readers] readers from [$old_net getName] ([$old_tie getName]) to [$new_net getName] ([$new_tie getName])"
}
