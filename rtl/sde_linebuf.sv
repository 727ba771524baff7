// Line-buffer unit: input stage, sixteen row memories, sequencer and vertical-sum chain.
module sde_linebuf
  import sde_lb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // PIXEL INPUT
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [15:0]  pix_data,
  input  logic         pix_sof,
  input  logic         pix_eol,
  input  logic         pix_eof,

  // CONFIGURATION
  input  logic         cfg_enable,
  input  logic         cfg_abort,
  input  logic [7:0]   cfg_width,
  input  logic [3:0]   cfg_base,
  input  logic [7:0]   cfg_tau,

  // STATUS
  output logic         st_err_eol,
  output logic         st_err_sof,
  output logic         st_frame_done,
  output logic         st_wait_sof,
  output logic         st_busy_in,

  // CREDITS
  output logic         credit_take,
  input  logic         credit_ok,

  // BIST
  input  logic         bist_hold,
  output logic         seq_idle,
  input  logic         bist_own,
  input  logic         bist_exit,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_value,
  input  logic         bist_checker,
  input  logic         bist_clear,
  output logic [15:0]  bist_fail,

  // COLUMN STREAM
  output logic         col_valid,
  output logic [12:0]  col_x,
  output logic [7:0]   col_width,
  output logic [3:0]   col_base,
  output logic [7:0]   col_tau,
  output logic         col_row_first,
  output logic         col_row_last,
  output logic [3:0]   col_nrows,
  output logic [11:0]  col_sum_l,
  output logic [7:0]   col_pix_l,
  output logic [11:0]  col_sum_r,
  output logic [7:0]   col_pix_r
);

  // CLEAR AND HOLD
  // An abort or the end of a BIST run resets the row state of every stage.
  logic clear_next;
  logic clear;
  logic hold;

  assign clear_next = cfg_abort || bist_exit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b0;
      hold  <= 1'b0;
    end else begin
      clear <= clear_next;
      hold  <= bist_hold;
    end
  end

  // INPUT STAGE
  logic [3:0]   phase;
  logic         frame_valid;
  logic [7:0]   frame_width;
  logic [3:0]   frame_base;
  logic [7:0]   frame_tau;
  logic         frame_ended;
  logic [6:0]   frame_last_row;
  logic         frame_pop;
  logic [6:0]   seq_row;
  logic [7:0]   seq_fetch_left;
  logic [7:0]   seq_fetch_right;
  logic [6:0]   write_row;
  logic [7:0]   write_words;
  logic         write_valid;
  logic [7:0]   write_select;
  logic [7:0]   write_address;
  logic [1:0][127:0] write_data_left;
  logic [1:0][127:0] write_data_right;
  logic         input_busy;

  sde_input u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_rst_n       (port_rst_n),
    .scan_en          (scan_en),
    .clear            (clear),
    .clear_next       (clear_next),
    .hold_next        (bist_hold),
    .phase            (phase),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .pix_data         (pix_data),
    .pix_sof          (pix_sof),
    .pix_eol          (pix_eol),
    .pix_eof          (pix_eof),
    .cfg_enable       (cfg_enable),
    .cfg_width        (cfg_width),
    .cfg_base         (cfg_base),
    .cfg_tau          (cfg_tau),
    .st_err_eol       (st_err_eol),
    .st_err_sof       (st_err_sof),
    .st_frame_done    (st_frame_done),
    .st_wait_sof      (st_wait_sof),
    .busy             (input_busy),
    .frame_valid      (frame_valid),
    .frame_width      (frame_width),
    .frame_base       (frame_base),
    .frame_tau        (frame_tau),
    .frame_ended      (frame_ended),
    .frame_last_row   (frame_last_row),
    .frame_pop        (frame_pop),
    .seq_row          (seq_row),
    .seq_fetch_left   (seq_fetch_left),
    .seq_fetch_right  (seq_fetch_right),
    .write_row        (write_row),
    .write_words      (write_words),
    .write_valid      (write_valid),
    .write_select     (write_select),
    .write_address    (write_address),
    .write_data_left  (write_data_left),
    .write_data_right (write_data_right)
  );

  // SEQUENCER
  command_t command;
  command_t chain [8];
  column_t  column [8];
  logic     chain_busy;

  always_comb begin
    chain_busy = command.slot || col_valid;
    for (int i = 0; i < 8; i++)
      chain_busy = chain_busy || chain[i].slot;
  end

  sde_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .hold           (hold),
    .phase          (phase),
    .frame_valid    (frame_valid),
    .frame_width    (frame_width),
    .frame_base     (frame_base),
    .frame_tau      (frame_tau),
    .frame_ended    (frame_ended),
    .frame_last_row (frame_last_row),
    .frame_pop      (frame_pop),
    .write_row      (write_row),
    .write_words    (write_words),
    .row            (seq_row),
    .fetch_left     (seq_fetch_left),
    .fetch_right    (seq_fetch_right),
    .credit_ok      (credit_ok),
    .credit_take    (credit_take),
    .seq_idle       (seq_idle),
    .input_busy     (input_busy),
    .chain_busy     (chain_busy),
    .busy           (st_busy_in),
    .command        (command),
    .chain_end      (chain[0]),
    .chain_column   (column[0]),
    .col_valid      (col_valid),
    .col_x          (col_x),
    .col_width      (col_width),
    .col_base       (col_base),
    .col_tau        (col_tau),
    .col_row_first  (col_row_first),
    .col_row_last   (col_row_last),
    .col_nrows      (col_nrows),
    .col_sum_l      (col_sum_l),
    .col_pix_l      (col_pix_l),
    .col_sum_r      (col_sum_r),
    .col_pix_r      (col_pix_r)
  );

  // MACRO PAIRS
  // Commands cross to pair 7 and walk back west, one pair per cycle, with the
  // vertical sums of the same slot.
  for (genvar i = 0; i < 8; i++) begin : g_row
    logic         left_ce;
    logic         left_we;
    logic [7:0]   left_address;
    logic [127:0] left_data;
    logic         right_ce;
    logic         right_we;
    logic [7:0]   right_address;
    logic [127:0] right_data;

    sde_lb_pair #(
      .INDEX (i)
    ) u_pair (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .command_in    (i == 7 ? command : chain[(i + 1) % 8]),
      .command_out   (chain[i]),
      .column_in     (i == 7 ? column_t'('0) : column[(i + 1) % 8]),
      .column_out    (column[i]),
      .write_valid   (write_valid),
      .write_select  (write_select[i]),
      .write_address (write_address),
      .left_ce       (left_ce),
      .left_we       (left_we),
      .left_address  (left_address),
      .left_data     (left_data),
      .right_ce      (right_ce),
      .right_we      (right_we),
      .right_address (right_address),
      .right_data    (right_data)
    );

    sde_sram_lb u_left (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .ce           (left_ce),
      .we           (left_we),
      .addr         (left_address),
      .wdata        (write_data_left[i / 4]),
      .rdata        (left_data),
      .bist_own     (bist_own),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_value   (bist_value),
      .bist_checker (bist_checker),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[i])
    );

    sde_sram_lb u_right (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .ce           (right_ce),
      .we           (right_we),
      .addr         (right_address),
      .wdata        (write_data_right[i / 4]),
      .rdata        (right_data),
      .bist_own     (bist_own),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_value   (bist_value),
      .bist_checker (bist_checker),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[8 + i])
    );
  end

endmodule
