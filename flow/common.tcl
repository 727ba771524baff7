source flow/settings.tcl
set_thread_count $threads

proc read_lefs {} {
  global tech_lef cell_lefs sram_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
}

proc read_libraries {} {
  global lib_dir vt_flavours srams

  # Slow corner. The cell libraries come first, because the first one sets
  # the time unit (ps) and the fakeram views are in ns.
  foreach vt $vt_flavours {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  }
  foreach sram $srams { read_liberty $lib_dir/$sram.lib }
}

# Opens a saved stage with one or more named corners, slow (SS) and fast (FF).
# The fakeram views are typical only, so every corner takes the same one.
proc open_corners {stage corners} {
  global build lib_dir vt_flavours srams
  define_corners {*}$corners
  read_db $build/$stage.odb
  set files(slow) {SS_nldm_2* SS_nldm_220123}
  set files(fast) {FF_nldm_2[12]* FF_nldm_220123}
  foreach corner $corners {
    lassign $files($corner) logic sequential
    foreach vt $vt_flavours {
      foreach group {INVBUF SIMPLE AO OA} {
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${logic}.lib.gz]
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${sequential}.lib
    }
    foreach sram $srams { read_liberty -corner $corner $lib_dir/$sram.lib }
  }
  pad_cells
}

proc read_timing {{sdc constraints/flow.sdc}} {
  global platform
  read_sdc $sdc
  source $platform/setRC.tcl

  # Repairs keep every flop a one-drive scan flop and add no latches.
  set_dont_use {DFF* SDFH*x2_* SDFH*x3_* SDFH*x4_* SDFL* DHL* DLL* ICG* *x1p*_ASAP7*}
}

# Opens the database that an earlier stage saved, with the flow's constraints
# unless sdc is empty.
proc open_stage {stage {sdc constraints/flow.sdc}} {
  global build min_route_layer max_route_layer
  read_db $build/$stage.odb
  read_libraries
  if {$sdc ne ""} { read_timing $sdc }
  pad_cells
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
}

# OAI31xp67's pins can't be reached beside some flops (end-of-line keep-out
# on M2), so the legaliser keeps a site free on both its sides.
proc pad_cells {} {
  global padded_cells
  set_placement_padding -masters [get_lib_cells $padded_cells] -left 1 -right 1
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
}

# One line a pin, edge by edge and in order along each edge.
proc write_pin_order {} {
  global build
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set die_width  [expr {[$die xMax] / $dbu}]
  set die_height [expr {[$die yMax] / $dbu}]
  set pins {}
  foreach bterm [$block getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set gaps [list [list west $x $y] [list east [expr {$die_width - $x}] $y] \
                   [list south $y $x] [list north [expr {$die_height - $y}] $x]]
    lassign [lindex [lsort -real -index 1 $gaps] 0] edge distance along
    lappend pins [list $edge $along [$bterm getName] $x $y]
  }
  set order [open $build/pin_order.txt w]
  foreach edge {west south east north} {
    set index 0
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin edge along name x y
      puts $order [format "%-6s %4d %-18s %9.3f %9.3f" $edge $index $name $x $y]
      incr index
    }
  }
  close $order
}
