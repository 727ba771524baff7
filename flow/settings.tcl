# PLATFORM
set platform   $::env(FLOW_HOME)/platforms/asap7
set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set vt_flavours {R L SL}
set cell_lefs  [lmap vt $vt_flavours { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set srams      {fakeram_256x128 fakeram_256x64}
set sram_lefs  [lmap sram $srams { string cat $platform/lef/$sram.lef }]
set lib_dir    $platform/lib/NLDM
set site       asap7sc7p5t
set design     suhl_sde
set build      [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/$design"}]
set threads    8

# FLOORPLAN
# The outline was derived at RTL freeze (e2e6be5) from a start utilisation of
# 62% at 4:1 and is held since, so a netlist change moves the utilisation
# instead of the die.
set die_size          {499.878 125.280}
set freeze_utilisation 0.62
set aspect_ratio      4.0      ;# die width over height
set core_margin       2.16
set row_height        0.27
set site_width        0.054
set macro_grid        0.048    ;# M4 track pitch, on which the macro pins lie

# MACROS
set lb_pin_channel    10.0     ;# between the pin edges of a line-buffer pair
set macro_halo        1.08
set macro_edge_gap    2.16     ;# west end of the line-buffer row, and FIFO to row
set fifo_edge_gap     8.64     ;# FIFO block from the east core edge
set fifo_stack_gap    2.16     ;# between the two banks of a column, filled by their halos
set back_gap_min      8.0      ;# narrower gaps between pairs are closed up

# PINS
set pin_layer_h       M4
set pin_layer_v       M5
set pin_corner_gap    5.0

# TAPS
set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25

# POWER GRID
set rail_width        0.018
set m5_width 0.12 ;  set m5_pitch 5.4 ;  set m5_offset 0.300
set m6_width 0.288;  set m6_pitch 5.4 ;  set m6_offset 0.513
set m7_width 0.632; set m7_pitch 5.4 ;  set m7_offset 2.7   ;# the deck allows M7 0.64 um wide at most
# The M8 and M9 mesh carries the band's current to the bump rows, up to 30 um
# away. Each rail's straps stand top_pitch apart, nine to a bump pitch, and
# top_offset puts a strap of each rail under every bump of that rail.
set top_width         1.7
set top_pitch         5.556
set top_offset        1.111
set bump_pitch        50.0
set bump_first        {17.16 17.16} ;# first VDD bump on the die, over a VDD strap
set bump_pad          16.0
set bump_feed_step    2.0
set m6_m7_cut_pitch   {0.34 0.08}
set m8_m9_cut_pitch   0.114

# SCAN
set scan_cell         SDFHx1_ASAP7_75t_R
set async_flop        DFFASRHQNx1_ASAP7_75t_R
set scan_mux_cell     AO22x1_ASAP7_75t_R
set scan_inv_cell     INVx1_ASAP7_75t_R
set lockup_cell       DLLx1_ASAP7_75t_R
set scan_out_gate_cell AND2x2_ASAP7_75t_R
set scan_out_buffer_cell BUFx2_ASAP7_75t_R
set scan_chains       16
set scan_band         5.4      ;# height of the bands a chain snakes through
set scan_max_hop      40.0
set scan_hop_target   35.0     ;# leaves room for the final legalisation
set scan_balance      0.02
set scan_neighbours   8
set scan_clock_change_um 20.0   ;# ordering price of a lockup latch

# SPARES
# Groups on a grid of columns along the strip and rows across the logic band,
# and one in each back gap of the macro row. Each row of a group ends in the
# tie cell that holds its inputs low.
set spare_columns     24
set spare_rows        3
set spare_group_rows {
  {SDFHx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R XOR2xp5_ASAP7_75t_R BUFx2_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
  {SDFHx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R AOI22xp5_ASAP7_75t_R OAI22xp5_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
}
set spare_reach       16.0     ;# from a cell of the band to its nearest group
set spare_clock_reach 60.0     ;# from a group's centre to its nearest ungated clk leaf

# PLACEMENT
set place_density     0.70
set max_fanout        24
set min_route_layer   M2
set max_route_layer   M7
set place_seed        1
set padded_cells      {OAI31xp67_ASAP7_75t_*}
set port_buffer_cell  BUFx2_ASAP7_75t_R
set slvt_share_max    0.35     ;# of logic cells, held by the floorplan check

# FILL
set filler_cells      [concat {*}[lmap vt $vt_flavours { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# TIMING REPAIR
# Setup is repaired to the sign-off's target of +10 ps rather than to zero.
# Release 1.1's fixed spare clusters left the flow's repair at +5.7 ps, with
# paths that a margin of zero never touched.
set setup_margin      10
set area_per_period   10       ;# the core is 62% full, so speed is worth more area
