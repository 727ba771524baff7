// Suhl-SDE phase-based stereo disparity engine, top level.
module suhl_sde #(
  parameter int LANES = 3
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,

  // PIXEL INPUT
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [15:0] pix_data,      // [7:0] left, [15:8] right
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic        pix_eof,

  // RESULTS
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,

  // REGISTERS
  input  logic        axil_clk_en,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // TEST ACCESS PORT
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam logic [3:0] REVISION = 4'd5;  // release 1.3

  // RESETS AND REGISTER CLOCK
  logic       core_rst_n;
  logic [1:0] port_rst_n;            // [0] pix_ready, [1] res_valid
  logic       reg_clk;
  logic       reg_rst_n_sync;
  logic       reg_port_rst_n;

  // The ports sit at opposite ends of the die, so each gets its own copy.
  sde_reset_sync #(
    .PORTS (2)
  ) u_rst_sync (
    .clk        (clk),
    .arst_n     (rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (core_rst_n),
    .port_rst_n (port_rst_n)
  );

  // The enable comes straight from the pin, so reg_clk rises on the same clk
  // edge at which the SoC's AXI master launches and samples.
  sde_icg u_reg_icg (
    .clk     (clk),
    .en      (axil_clk_en),
    .test_en (scan_en),
    .gclk    (reg_clk)
  );

  sde_reset_sync u_reg_rst_sync (
    .clk        (reg_clk),
    .arst_n     (reg_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (reg_rst_n_sync),
    .port_rst_n (reg_port_rst_n)
  );

  // CONFIGURATION AND STATUS
  logic        cfg_enable;
  logic        cfg_abort;
  logic [7:0]  cfg_width;
  logic [3:0]  cfg_base;
  logic [7:0]  cfg_tau;
  logic [31:0] status;
  logic [3:0]  rev;
  logic [2:0]  status_clear;
  logic        st_err_eol;
  logic        st_err_sof;
  logic        st_frame_done;
  logic        st_wait_sof;
  logic        st_busy_in;
  logic        st_lost;
  logic        st_bist;

  // COLUMN STREAM
  logic        col_valid;
  logic [12:0] col_x;
  logic [7:0]  col_width;
  logic [3:0]  col_base;
  logic [7:0]  col_tau;
  logic        col_row_first;
  logic        col_row_last;
  logic [3:0]  col_nrows;
  logic [11:0] col_sum_l;
  logic [7:0]  col_pix_l;
  logic [11:0] col_sum_r;
  logic [7:0]  col_pix_r;

  // FILTER STREAM
  logic              flt_valid;
  logic              flt_res;
  logic [11:0]       flt_x;
  logic              flt_sof;
  logic              flt_eol;
  logic              flt_eof;
  logic [3:0]        flt_base;
  logic signed [8:0] flt_cl;
  logic signed [8:0] flt_sl;
  logic [16:0]       flt_rho2l;
  logic              flt_rell;
  logic signed [8:0] flt_cr;
  logic signed [8:0] flt_sr;
  logic [16:0]       flt_rho2r;
  logic              flt_relr;

  // RESULTS AND CREDITS
  logic        out_valid;
  logic [31:0] out_data;
  logic        credit_take;
  logic        credit_ok;
  logic        lanes_busy;
  logic        fifo_nonempty;

  // BIST
  logic        bist_req;
  logic        tap_checker;
  logic        bist_done_clk;
  logic        bist_done_tck;
  logic        bist_aborted;
  logic [19:0] bist_fail;
  logic [19:0] mem_fail;
  logic        bist_hold;
  logic        seq_idle;
  logic        bist_own;
  logic        bist_exit;
  logic        fifo_flush;
  logic        fifo_clear;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_value;
  logic        bist_checker;
  logic        bist_clear;

  // LINE BUFFER AND SEQUENCER
  sde_linebuf u_linebuf (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (port_rst_n[0]),
    .scan_en       (scan_en),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_sof       (pix_sof),
    .pix_eol       (pix_eol),
    .pix_eof       (pix_eof),
    .cfg_enable    (cfg_enable),
    .cfg_abort     (cfg_abort),
    .cfg_width     (cfg_width),
    .cfg_base      (cfg_base),
    .cfg_tau       (cfg_tau),
    .col_valid     (col_valid),
    .col_x         (col_x),
    .col_width     (col_width),
    .col_base      (col_base),
    .col_tau       (col_tau),
    .col_row_first (col_row_first),
    .col_row_last  (col_row_last),
    .col_nrows     (col_nrows),
    .col_sum_l     (col_sum_l),
    .col_pix_l     (col_pix_l),
    .col_sum_r     (col_sum_r),
    .col_pix_r     (col_pix_r),
    .credit_take   (credit_take),
    .credit_ok     (credit_ok),
    .bist_hold     (bist_hold),
    .seq_idle      (seq_idle),
    .bist_exit     (bist_exit),
    .bist_own      (bist_own),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_checker  (bist_checker),
    .bist_clear    (bist_clear),
    .bist_fail     (mem_fail[15:0]),
    .st_err_eol    (st_err_eol),
    .st_err_sof    (st_err_sof),
    .st_frame_done (st_frame_done),
    .st_wait_sof   (st_wait_sof),
    .st_busy_in    (st_busy_in)
  );

  // FILTERS
  sde_filters u_filters (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .col_valid     (col_valid),
    .col_x         (col_x),
    .col_width     (col_width),
    .col_base      (col_base),
    .col_tau       (col_tau),
    .col_row_first (col_row_first),
    .col_row_last  (col_row_last),
    .col_nrows     (col_nrows),
    .col_sum_l     (col_sum_l),
    .col_pix_l     (col_pix_l),
    .col_sum_r     (col_sum_r),
    .col_pix_r     (col_pix_r),
    .flt_valid     (flt_valid),
    .flt_res       (flt_res),
    .flt_x         (flt_x),
    .flt_sof       (flt_sof),
    .flt_eol       (flt_eol),
    .flt_eof       (flt_eof),
    .flt_base      (flt_base),
    .flt_cl        (flt_cl),
    .flt_sl        (flt_sl),
    .flt_rho2l     (flt_rho2l),
    .flt_rell      (flt_rell),
    .flt_cr        (flt_cr),
    .flt_sr        (flt_sr),
    .flt_rho2r     (flt_rho2r),
    .flt_relr      (flt_relr)
  );

  // LANES AND SELECTOR
  sde_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .flt_valid (flt_valid),
    .flt_res   (flt_res),
    .flt_x     (flt_x),
    .flt_sof   (flt_sof),
    .flt_eol   (flt_eol),
    .flt_eof   (flt_eof),
    .flt_base  (flt_base),
    .flt_cl    (flt_cl),
    .flt_sl    (flt_sl),
    .flt_rho2l (flt_rho2l),
    .flt_rell  (flt_rell),
    .flt_cr    (flt_cr),
    .flt_sr    (flt_sr),
    .flt_rho2r (flt_rho2r),
    .flt_relr  (flt_relr),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // OUTPUT FIFO
  sde_outfifo u_outfifo (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (port_rst_n[1]),
    .scan_en       (scan_en),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .credit_take   (credit_take),
    .credit_ok     (credit_ok),
    .lanes_busy    (lanes_busy),
    .fifo_flush    (fifo_flush),
    .fifo_clear    (fifo_clear),
    .fifo_nonempty (fifo_nonempty),
    .bist_own      (bist_own),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_checker  (bist_checker),
    .bist_clear    (bist_clear),
    .bist_fail     (mem_fail[19:16])
  );

  // REVISION
  // Read by the ID register and the TAP's IDCODE. Each metal or base revision
  // takes the next value.
  sde_rev #(.REVISION (REVISION)) u_rev (
    .rev (rev)
  );

  // REGISTERS
  sde_regs u_regs (
    .clk          (reg_clk),
    .rst_n        (reg_rst_n_sync),
    .port_rst_n   (reg_port_rst_n),
    .awvalid      (axil_awvalid),
    .awready      (axil_awready),
    .awaddr       (axil_awaddr),
    .wvalid       (axil_wvalid),
    .wready       (axil_wready),
    .wdata        (axil_wdata),
    .wstrb        (axil_wstrb),
    .bvalid       (axil_bvalid),
    .bready       (axil_bready),
    .bresp        (axil_bresp),
    .arvalid      (axil_arvalid),
    .arready      (axil_arready),
    .araddr       (axil_araddr),
    .rvalid       (axil_rvalid),
    .rready       (axil_rready),
    .rdata        (axil_rdata),
    .rresp        (axil_rresp),
    .status       (status),
    .status_clear (status_clear),
    .cfg_enable   (cfg_enable),
    .cfg_abort    (cfg_abort),
    .cfg_width    (cfg_width),
    .cfg_base     (cfg_base),
    .cfg_tau      (cfg_tau),
    .rev          (rev)
  );

  sde_status u_status (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .st_err_eol    (st_err_eol),
    .st_err_sof    (st_err_sof),
    .st_lost       (st_lost),
    .st_frame_done (st_frame_done),
    .st_wait_sof   (st_wait_sof),
    .st_busy_in    (st_busy_in),
    .st_bist       (st_bist),
    .fifo_nonempty (fifo_nonempty),
    .lanes_busy    (lanes_busy),
    .status_clear  (status_clear),
    .status        (status)
  );

  // TEST ACCESS PORT AND MEMORY BIST
  sde_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .bist_req      (bist_req),
    .bist_checker  (tap_checker),
    .bist_done_clk (bist_done_clk),
    .bist_done_tck (bist_done_tck),
    .bist_aborted  (bist_aborted),
    .bist_fail     (bist_fail),
    .rev           (rev)
  );

  sde_bist u_bist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bist_req      (bist_req),
    .tap_checker   (tap_checker),
    .tap_done      (bist_done_tck),
    .seq_idle      (seq_idle),
    .fifo_nonempty (fifo_nonempty),
    .bist_hold     (bist_hold),
    .bist_own      (bist_own),
    .bist_exit     (bist_exit),
    .fifo_flush    (fifo_flush),
    .fifo_clear    (fifo_clear),
    .st_lost       (st_lost),
    .st_bist       (st_bist),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_checker  (bist_checker),
    .bist_clear    (bist_clear),
    .mem_fail      (mem_fail),
    .bist_done_clk (bist_done_clk),
    .bist_aborted  (bist_aborted),
    .bist_fail     (bist_fail)
  );

  // SCAN
  // The chains are stitched after placement, which rewires these ports.
  assign scan_out = 16'd0;

endmodule
