set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc eco_stop {message} { error "edit rev3: $message" }

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# BIT 0 AND ITS READERS
set low_tie_name {u_rev.g_bit\[0\].u_low}
set low_tie [$block findInst $low_tie_name]
if {$low_tie eq "NULL"} { eco_stop "no instance $low_tie_name" }
if {[[$low_tie getMaster] getName] ne "TIELOx1_ASAP7_75t_R"} {
  eco_stop "$low_tie_name is a [[$low_tie getMaster] getName], not a TIELOx1"
}
set bit_net [[$low_tie findITerm L] getNet]
if {$bit_net eq "NULL"} { eco_stop "$low_tie_name drives no net" }
if {[llength [$bit_net getBTerms]] > 0} { eco_stop "[$bit_net getName] reaches a port" }

set readers {}
foreach iterm [$bit_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $low_tie} continue
  if {[$iterm isOutputSignal]} {
    eco_stop "[$bit_net getName] has a second driver, [$inst getName]/[[$iterm getMTerm] getName]"
  }
  if {[string match spare_* [$inst getName]]} {
    eco_stop "[$bit_net getName] already feeds [$inst getName], so the edit has been made"
  }
  lappend readers $iterm
}
if {[llength $readers] == 0} { eco_stop "[$bit_net getName] from $low_tie_name has no reader" }

# NEAREST SPARE GROUP
# Groups are measured from the centre of their cells to the tie's centre.
lassign [centre $low_tie] tie_x tie_y
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} continue
  lassign [centre $inst] x y
  dict lappend group_places $group [list $x $y]
}
if {![info exists group_places]} { eco_stop "the database holds no spare group" }
set nearest ""
dict for {group places} $group_places {
  set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
  set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $group
    set nearest_distance $distance
  }
}

# FIRST FREE INVERTER
# A free spare still has its input on one of its group's tie nets and its
# output open.
set spare ""
set inverters 0
for {set index 1} {[set inst [$block findInst ${nearest}_INVx1_$index]] ne "NULL"} {incr index} {
  incr inverters
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {$input_net eq "NULL" || ![string match ${nearest}_tie_* [$input_net getName]]} continue
  if {$output_net ne "NULL" && [llength [$output_net getITerms]] > 1} continue
  if {$output_net ne "NULL" && [llength [$output_net getBTerms]] > 0} continue
  set spare $inst
  break
}
if {$inverters == 0} { eco_stop "group $nearest has no INVx1 spare" }
if {$spare eq ""} { eco_stop "every INVx1 spare of group $nearest is in use" }
if {[[$spare getMaster] getName] ne "INVx1_ASAP7_75t_R"} {
  eco_stop "[$spare getName] is a [[$spare getMaster] getName], not an INVx1"
}
set spare_tie [[$spare findITerm A] getNet]
puts [format "edit rev3: %s, %.1f um from %s, in group %s" [$spare getName] $nearest_distance $low_tie_name $nearest]

# REWIRE
# odb refuses to rewire cells and nets under dont_touch, so it is lifted for
# the edit and set again on every net and cell that the edit leaves in use.
foreach object [list $spare $spare_tie $bit_net] { $object setDoNotTouch 0 }
set output_net [[$spare findITerm Y] getNet]
if {$output_net ne "NULL"} {
  [$spare findITerm Y] disconnect
  odb::dbNet_destroy $output_net
}

[$spare findITerm A] disconnect
[$spare findITerm A] connect $bit_net

set eco_net_name u_rev.rev_0_rev3
if {[$block findNet $eco_net_name] ne "NULL"} { eco_stop "net $eco_net_name exists already" }
set eco_net [odb::dbNet_create $block $eco_net_name]
[$spare findITerm Y] connect $eco_net
foreach iterm $readers {
  $iterm disconnect
  $iterm connect $eco_net
}

foreach object [list $spare $spare_tie $bit_net $eco_net] { $object setDoNotTouch 1 }
puts "edit rev3: [$bit_net getName] now feeds [$spare getName]/A alone, $eco_net_name takes [llength $readers] readers"
