source flow/common.tcl
open_stage pdn {}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

proc twin {master_name base} {
  # Same threshold flavour, other cell: DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L.
  regexp {_ASAP7_75t_[A-Z]+$} $master_name flavour
  set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} $base {}]$flavour]
  if {$twin eq "NULL"} { error "no $base for $master_name" }
  return $twin
}

proc connect {inst pin net} {
  if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
}

# SCAN FLOPS
# Every plain flop is replaced by the scan flop of its flavour under the same
# name. SI stays open until the chains are stitched.
set swapped 0
set muxed 0
set unscanned 0
set inverter ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]

  if {[string match DFFHQNx1_* $master_name]} {
    set name [$inst getName]
    set clock  [[$inst findITerm CLK] getNet]
    set data   [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    set scan_master [twin $master_name $scan_cell]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    connect $scan CLK $clock
    connect $scan D $data
    connect $scan QN $output
    connect $scan SE $scan_enable
    incr swapped

  } elseif {[string match DFFASRHQNx1_* $master_name]} {
    # The kit has no scan flop with an asynchronous reset, so the TAP's flops
    # get an AND-OR multiplexer in front of D instead: SI when scan_en is high.
    # The falling-edge tdo flop, clocked through an inverter, stays off the
    # chains: it would take scan_en half a period after the rising edge, which
    # the shift mode's 5 ns outside leaves no time for.
    set clock_driver [[$inst findITerm CLK] getNet]
    set inverted 0
    foreach iterm [$clock_driver getITerms] {
      if {[$iterm isOutputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} { set inverted 1 }
    }
    if {$inverted} {
      incr unscanned
      continue
    }
    if {$inverter eq ""} {
      set inverter [odb::dbInst_create $block [twin $master_name $scan_inv_cell] scan_en_inverter]
      set scan_disable [odb::dbNet_create $block scan_en_n]
      connect $inverter A $scan_enable
      connect $inverter Y $scan_disable
    }
    set name [$inst getName]
    set data_pin [$inst findITerm D]
    set data [$data_pin getNet]
    set mux [odb::dbInst_create $block [twin $master_name $scan_mux_cell] ${name}_scan_mux]
    set muxed_data [odb::dbNet_create $block ${name}_scan_d]
    $data_pin disconnect
    $data_pin connect $muxed_data
    connect $mux A2 $scan_enable
    connect $mux B1 $data
    connect $mux B2 $scan_disable
    connect $mux Y $muxed_data
    incr muxed

  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
    error "[$inst getName] is a $master_name, which has no scan replacement"
  }
}
global_connect
puts "scan swap: $swapped flops replaced, $muxed asynchronous flops behind a scan multiplexer, $unscanned falling-edge flops left off the chains"

save_stage scan_swap
