# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram views are typical only, so their delays get twice the margin.
set sram_cells [get_lib_cells {fakeram_256x128/fakeram_256x128 fakeram_256x64/fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
# The block's Liberty view is written without port drivers, because the clock
# port's driver would count into every arc of the view.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT CLOCKS
# Budgets count from the mean clock arrival at the registers, unless the mode
# has named a virtual clock for them before this file.
if {![info exists at_clk]} { set at_clk [at_mean_arrival clk] }
if {![info exists at_reg]} { set at_reg [at_mean_arrival reg_clk] }

# CLK: PIXEL AND RESULT STREAMS
set stream_in  [get_ports {pix_valid pix_data[*] pix_sof pix_eol pix_eof res_ready}]
set stream_out [get_ports {pix_ready res_valid res_data[*]}]
set_input_delay {*}$at_clk -max [expr {0.4 * $clk_period}] $stream_in
set_input_delay {*}$at_clk -min 0 $stream_in
set_output_delay {*}$at_clk -max [expr {0.4 * $clk_period}] $stream_out
set_output_delay {*}$at_clk -min 0 $stream_out

# CLK: REGISTER CLOCK ENABLE
set_input_delay {*}$at_clk -max [expr {0.5 * $clk_period}] [get_ports axil_clk_en]
set_input_delay {*}$at_clk -min 0 [get_ports axil_clk_en]

# CLK: SCAN PORTS
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$at_clk -max [expr {0.5 * $clk_period}] $scan_inputs
set_input_delay {*}$at_clk -min 0 $scan_inputs
set_output_delay {*}$at_clk -max [expr {0.5 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {scan_out[*]}]

# REG_CLK: AXI4-LITE
set axi_in [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
                       axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axi_out [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*]
                        axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$at_reg -max [expr {0.5 * $reg_period}] $axi_in
set_input_delay {*}$at_reg -min 0 $axi_in
set_output_delay {*}$at_reg -max [expr {0.5 * $reg_period}] $axi_out
set_output_delay {*}$at_reg -min 0 $axi_out

# TCK: TEST ACCESS PORT
# The release of trst_n is timed like tms and tdi, because the TAP flops leave
# their asynchronous reset on the next tck edge.
set at_tck [at_mean_arrival tck]
set tap_in [get_ports {tms tdi trst_n}]
set_input_delay {*}$at_tck -max [expr {0.5 * $tck_period}] $tap_in
set_input_delay {*}$at_tck -min 0 $tap_in

# tdo is launched on the falling edge and sampled on the next rising one, so
# the outside takes 5 ns of that 10 ns window.
set_output_delay {*}$at_tck -max [expr {0.25 * $tck_period}] [get_ports tdo]
set_output_delay {*}$at_tck -min 0 [get_ports tdo]

# RESETS
# rst_n and reg_rst_n are asynchronous and enter two-flop synchronisers. Their
# budgets are those of any input on their clock. Each keeps a bound of one
# period of its synchroniser's clock and no hold check, because the second
# stage absorbs an edge that lands inside the first one's window. The bound
# counts from the registers' mean clock arrival, as the budget does, so it
# stays one period once the tree exists.
if {[catch {mean_clock_arrival clk} clk_mean]} { set clk_mean [mean_clock_arrival clk slow] }
if {[catch {mean_clock_arrival reg_clk} reg_mean]} { set reg_mean [mean_clock_arrival reg_clk slow] }
set_input_delay {*}$at_clk -max [expr {0.5 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$at_clk -min 0 [get_ports rst_n]
set_input_delay {*}$at_reg -max [expr {0.5 * $reg_period}] [get_ports reg_rst_n]
set_input_delay {*}$at_reg -min 0 [get_ports reg_rst_n]
set_max_delay [expr {$clk_period + $clk_mean}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is bounded by a reg_clk period, not a clk period. Its budget of
# half a reg_clk period alone fills one clk period and left nothing for the
# wire to its synchroniser.
set_max_delay [expr {$reg_period + $reg_mean}] -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# SCAN LOCKUP LATCHES
# A lockup latch passes data only in shift mode, which has constraints of its
# own. Elsewhere its hop from one clock to another would be timed as a full
# cycle between clk, reg_clk and tck. The latches exist from the scan stitch
# on.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
  # Each hop out of a lockup latch gets the bound of a crossing.
  set_max_delay $clk_period -ignore_clock_latency -through $lockup_outputs
  # Hold is not checked across the hop, as on every other crossing.
  set_false_path -hold -through $lockup_outputs
}

# TCK TO CLK
# The BIST request, the checker bit and the TAP's copy of DONE are levels that
# enter synchronisers on clk.
set request_sync [get_pins {u_bist.u_req_sync.meta$*/D u_bist.u_checker_sync.meta$*/D u_bist.u_done_sync.meta$*/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to $request_sync
set_false_path -hold -from [get_clocks tck] -to $request_sync

# CLK TO TCK
# DONE enters a tck synchroniser. The fail and aborted bits reach the TAP's
# shift register unsynchronised, and the TAP's copy of DONE qualifies them.
# The engine writes them only while it sees that copy low, so they are static
# whenever it is high.
set status_capture [get_pins {u_tap.u_done_sync.meta$*/D u_tap.dr_shift[*]$*/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $status_capture
set_false_path -hold -from [get_clocks clk] -to $status_capture
