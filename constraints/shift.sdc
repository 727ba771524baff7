# CLOCKS
# The tester drives every clock at 10 ns in shift, in phase, so chains that
# pass from one clock to another are timed through their lockup latches.
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name tck -period $shift_period [get_ports tck]

# scan_en holds the register clock gate open, so reg_clk follows every clk edge.
create_generated_clock -name reg_clk -source [get_ports clk] -edges {1 2 3} [get_pins u_reg_icg.u_cell/GCLK]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CASE ANALYSIS
# Shift mode: scan_mode is held high for the whole load and unload. scan_en
# stays free, so that its path through the buffer tree to the scan flops, the
# TAP's scan multiplexers and the clock gates' test enables is timed against
# the shift clocks. The functional paths that this also times are met at the
# shift period, and the crossings among them keep their bounds below.
set_case_analysis 1 [get_ports scan_mode]

# The tester holds rst_n and reg_rst_n inactive while it shifts. With
# scan_mode high they would reach the flops and the outputs that the resets
# close directly.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram views are typical only, so their delays get twice the margin.
set sram_cells [get_lib_cells {fakeram_256x128/fakeram_256x128 fakeram_256x64/fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK: SCAN AND DATA PORTS
set at_clk [at_mean_arrival clk]
set clk_in [get_ports {scan_en scan_mode scan_in[*] axil_clk_en
                       pix_valid pix_data[*] pix_sof pix_eol pix_eof res_ready}]
set clk_out [get_ports {scan_out[*] pix_ready res_valid res_data[*]}]
set_input_delay {*}$at_clk -max [expr {0.5 * $shift_period}] $clk_in
set_input_delay {*}$at_clk -min 0 $clk_in
set_output_delay {*}$at_clk -max [expr {0.5 * $shift_period}] $clk_out
set_output_delay {*}$at_clk -min 0 $clk_out

# REG_CLK: AXI4-LITE
set at_reg [at_mean_arrival reg_clk]
set axi_in [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
                       axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axi_out [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*]
                        axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$at_reg -max [expr {0.5 * $shift_period}] $axi_in
set_input_delay {*}$at_reg -min 0 $axi_in
set_output_delay {*}$at_reg -max [expr {0.5 * $shift_period}] $axi_out
set_output_delay {*}$at_reg -min 0 $axi_out

# TCK: TEST ACCESS PORT
set at_tck [at_mean_arrival tck]
set tap_in [get_ports {tms tdi trst_n}]
set_input_delay {*}$at_tck -max [expr {0.5 * $shift_period}] $tap_in
set_input_delay {*}$at_tck -min 0 $tap_in

# tdo leaves on the falling edge, and the tester strobes it a full period
# later, on the next falling edge.
set_output_delay {*}$at_tck -clock_fall -max [expr {0.5 * $shift_period}] [get_ports tdo]
set_output_delay {*}$at_tck -clock_fall -min 0 [get_ports tdo]

# CROSSINGS
# With scan_en free the synchronisers' first stages and the TAP's status
# capture are timed from the other clock. They keep the functional mode's
# bound of one clk period and no hold check, as crossings do in every mode.
set crossing_bound 680
set tck_to_clk [get_pins {u_bist.u_req_sync.meta$*/D u_bist.u_checker_sync.meta$*/D u_bist.u_done_sync.meta$*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to $tck_to_clk
set_false_path -hold -from [get_clocks tck] -to $tck_to_clk
set clk_to_tck [get_pins {u_tap.u_done_sync.meta$*/D u_tap.dr_shift[*]$*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $clk_to_tck
set_false_path -hold -from [get_clocks clk] -to $clk_to_tck

# RESETS
set_input_delay {*}$at_clk -max [expr {0.5 * $shift_period}] [get_ports rst_n]
set_input_delay {*}$at_clk -min 0 [get_ports rst_n]
set_input_delay {*}$at_reg -max [expr {0.5 * $shift_period}] [get_ports reg_rst_n]
set_input_delay {*}$at_reg -min 0 [get_ports reg_rst_n]
