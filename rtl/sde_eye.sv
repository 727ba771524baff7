// Mean removal, Gabor filters and reliability of one eye.
module sde_eye (
  input  logic              clk,

  // COLUMN SLOT, STAGE 1
  input  logic              in_valid,
  input  logic              row_start,
  input  logic              window_full,
  input  logic [12:0]       x,
  input  logic [3:0]        base,            // 0 for the left eye
  input  logic [7:0]        width,
  input  logic [11:0]       column_sum,
  input  logic [7:0]        pixel,

  // LATER STAGES OF THE SLOT
  input  logic [3:0]        nrows,           // stage 1
  input  logic              diff_valid,      // stage 5
  input  logic              diff_row_start,  // stage 5
  input  logic              filter_valid,    // stage 10
  input  logic [7:0]        tau,             // stage 14

  // RESULT COLUMN, STAGE 19
  output logic signed [8:0] c,
  output logic signed [8:0] s,
  output logic [16:0]       rho2,
  output logic              reliable
);

  logic signed [8:0] diff;
  logic              filter_inside;
  logic signed [8:0] c_filtered;
  logic signed [8:0] s_filtered;

  sde_mean u_mean (
    .clk           (clk),
    .in_valid      (in_valid),
    .row_start     (row_start),
    .window_full   (window_full),
    .x             (x),
    .base          (base),
    .width         (width),
    .column_sum    (column_sum),
    .pixel         (pixel),
    .nrows         (nrows),
    .diff          (diff),
    .filter_inside (filter_inside)
  );

  sde_gabor u_gabor (
    .clk           (clk),
    .in_valid      (diff_valid),
    .row_start     (diff_row_start),
    .diff          (diff),
    .filter_inside (filter_inside),
    .c_out         (c_filtered),
    .s_out         (s_filtered)
  );

  sde_reliab u_reliab (
    .clk      (clk),
    .in_valid (filter_valid),
    .c_in     (c_filtered),
    .s_in     (s_filtered),
    .tau      (tau),
    .c_out    (c),
    .s_out    (s),
    .rho2     (rho2),
    .reliable (reliable)
  );

endmodule
