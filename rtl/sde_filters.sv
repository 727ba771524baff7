// Filter unit: mean removal, Gabor filters and reliability for both eyes.
module sde_filters (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // COLUMN STREAM
  input  logic              col_valid,
  input  logic [12:0]       col_x,
  input  logic [7:0]        col_width,
  input  logic [3:0]        col_base,
  input  logic [7:0]        col_tau,
  input  logic              col_row_first,
  input  logic              col_row_last,
  input  logic [3:0]        col_nrows,
  input  logic [11:0]       col_sum_l,
  input  logic [7:0]        col_pix_l,
  input  logic [11:0]       col_sum_r,
  input  logic [7:0]        col_pix_r,

  // FILTERED COLUMNS
  output logic              flt_valid,
  output logic              flt_res,
  output logic [11:0]       flt_x,
  output logic              flt_sof,
  output logic              flt_eol,
  output logic              flt_eof,
  output logic [3:0]        flt_base,
  output logic signed [8:0] flt_cl,
  output logic signed [8:0] flt_sl,
  output logic [16:0]       flt_rho2l,
  output logic              flt_rell,
  output logic signed [8:0] flt_cr,
  output logic signed [8:0] flt_sr,
  output logic [16:0]       flt_rho2r,
  output logic              flt_relr
);

  // INPUT REGISTERS
  logic [19:1]      valid;
  logic [12:0]      x_1;
  logic [7:0]       width_1;
  logic             row_first_1, row_last_1;
  logic [3:0]       nrows_1;
  logic [11:0]      sum_l_1, sum_r_1;
  logic [7:0]       pixel_l_1, pixel_r_1;
  logic             window_full_1;
  logic [18:1]      row_start_pipe;
  logic [19:1][3:0] base_pipe;
  logic [14:1][7:0] tau_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[18:1], col_valid};
  end

  // CLOCK GATES
  // The unit is clocked while a slot enters or is in flight up to stage 18,
  // which loads the result column of stage 19. Only the valid chain runs on
  // the free clock.
  logic busy;
  logic pipe_clk;
  logic left_clk;
  logic right_clk;

  assign busy = col_valid || valid[18:1] != '0 || !rst_n;

  sde_icg u_pipe_icg (
    .clk     (clk),
    .en      (busy),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  sde_icg u_left_icg (
    .clk     (clk),
    .en      (busy),
    .test_en (scan_en),
    .gclk    (left_clk)
  );

  sde_icg u_right_icg (
    .clk     (clk),
    .en      (busy),
    .test_en (scan_en),
    .gclk    (right_clk)
  );

  always_ff @(posedge pipe_clk) begin
    x_1               <= col_x;
    width_1           <= col_width;
    row_first_1       <= col_row_first;
    row_last_1        <= col_row_last;
    nrows_1           <= col_nrows;
    sum_l_1           <= col_sum_l;
    pixel_l_1         <= col_pix_l;
    sum_r_1           <= col_sum_r;
    pixel_r_1         <= col_pix_r;
    window_full_1     <= col_x >= 13'd9;
    row_start_pipe[1] <= col_x == 13'd0;
    base_pipe[1]      <= col_base;
    tau_pipe[1]       <= col_tau;
  end

  // SLOT PIPELINE
  logic             row_end;
  logic [19:2][3:0] flag_pipe;               // result, sof, eol, eof

  assign row_end = x_1 == {1'b0, width_1, 4'hF};

  always_ff @(posedge pipe_clk) begin
    row_start_pipe[18:2] <= row_start_pipe[17:1];
    base_pipe[19:2]      <= base_pipe[18:1];
    tau_pipe[14:2]       <= tau_pipe[13:1];
    flag_pipe            <= {flag_pipe[18:2], {x_1 >= 13'd16,
                                               row_first_1 && x_1 == 13'd16,
                                               row_end,
                                               row_last_1 && row_end}};
  end

  // RESULT COLUMN
  // Counts the slots of the row from X = 0, offset so that it gives x = X - 16.
  always_ff @(posedge pipe_clk) begin
    if (valid[18])
      flt_x <= row_start_pipe[18] ? 12'hFF0 : flt_x + 12'd1;
  end

  assign flt_valid = valid[19];
  assign flt_res   = flag_pipe[19][3];
  assign flt_sof   = flag_pipe[19][2];
  assign flt_eol   = flag_pipe[19][1];
  assign flt_eof   = flag_pipe[19][0];
  assign flt_base  = base_pipe[19];

  // EYES
  sde_eye u_left (
    .clk            (left_clk),
    .in_valid       (valid[1]),
    .row_start      (row_start_pipe[1]),
    .window_full    (window_full_1),
    .x              (x_1),
    .base           (4'd0),
    .width          (width_1),
    .column_sum     (sum_l_1),
    .pixel          (pixel_l_1),
    .nrows          (nrows_1),
    .diff_valid     (valid[5]),
    .diff_row_start (row_start_pipe[5]),
    .filter_valid   (valid[10]),
    .tau            (tau_pipe[14]),
    .c              (flt_cl),
    .s              (flt_sl),
    .rho2           (flt_rho2l),
    .reliable       (flt_rell)
  );

  sde_eye u_right (
    .clk            (right_clk),
    .in_valid       (valid[1]),
    .row_start      (row_start_pipe[1]),
    .window_full    (window_full_1),
    .x              (x_1),
    .base           (base_pipe[1]),
    .width          (width_1),
    .column_sum     (sum_r_1),
    .pixel          (pixel_r_1),
    .nrows          (nrows_1),
    .diff_valid     (valid[5]),
    .diff_row_start (row_start_pipe[5]),
    .filter_valid   (valid[10]),
    .tau            (tau_pipe[14]),
    .c              (flt_cr),
    .s              (flt_sr),
    .rho2           (flt_rho2r),
    .reliable       (flt_relr)
  );

endmodule
