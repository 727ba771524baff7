// One disparity lane: phase difference, octant fold, division, table lookup and match score.
module sde_lane
  import sde_lane_pkg::*;
(
  input  logic               clk,

  // LEFT EYE HOP
  input  logic signed [8:0]  cl,
  input  logic signed [8:0]  sl,
  input  logic [16:0]        rho2l,
  input  logic               rell,
  input  logic               open,         // the right column lies inside the row

  // RIGHT EYE DELAY TAP
  input  logic signed [8:0]  cr,
  input  logic signed [8:0]  sr,
  input  logic [16:0]        rho2r,
  input  logic               relr,

  // RESULT
  output logic               reliable,
  output logic [17:0]        score,
  output logic [17:0]        sum,
  output logic signed [7:0]  residual      // phase residual in 1/16 pixel
);

  // PARTIAL PRODUCTS
  // Each right value is split into a signed high part and an unsigned low nibble, and the four
  // parts of Re and Im are summed in the next stage. A whole 9x9 product does not fit one cycle.
  logic signed [4:0]  cr_high;
  logic signed [4:0]  sr_high;
  logic signed [4:0]  cr_low;
  logic signed [4:0]  sr_low;
  logic signed [12:0] part_cc_high;
  logic signed [12:0] part_ss_high;
  logic signed [12:0] part_cs_high;
  logic signed [12:0] part_sc_high;
  logic signed [12:0] part_cc_low;
  logic signed [12:0] part_ss_low;
  logic signed [12:0] part_cs_low;
  logic signed [12:0] part_sc_low;
  logic [17:0]        sum_1;
  logic               reliable_1;

  assign cr_high = cr[8:4];
  assign sr_high = sr[8:4];
  assign cr_low  = $signed({1'b0, cr[3:0]});
  assign sr_low  = $signed({1'b0, sr[3:0]});

  always_ff @(posedge clk) begin
    part_cc_high <= cl * cr_high;
    part_ss_high <= sl * sr_high;
    part_cs_high <= cl * sr_high;
    part_sc_high <= sl * cr_high;
    part_cc_low  <= cl * cr_low;
    part_ss_low  <= sl * sr_low;
    part_cs_low  <= cl * sr_low;
    part_sc_low  <= sl * cr_low;
    sum_1        <= rho2l + rho2r;
    reliable_1   <= open && rell && relr;
  end

  // REAL AND IMAGINARY PARTS
  logic signed [17:0] real_part;
  logic signed [17:0] imag_part;
  logic [17:0]        sum_2;
  logic               reliable_2;

  always_ff @(posedge clk) begin
    real_part  <= ((18'(part_cc_high) + 18'(part_ss_high)) <<< 4) + 18'(part_cc_low) + 18'(part_ss_low);
    imag_part  <= ((18'(part_cs_high) - 18'(part_sc_high)) <<< 4) + 18'(part_cs_low) - 18'(part_sc_low);
    sum_2      <= sum_1;
    reliable_2 <= reliable_1;
  end

  // ABSOLUTE VALUES
  logic signed [17:0] real_negated;
  logic signed [17:0] imag_negated;
  logic [16:0]        real_abs;
  logic [16:0]        imag_abs;
  logic               real_neg;
  logic               imag_neg;
  logic [17:0]        sum_3;
  logic               reliable_3;

  assign real_negated = -real_part;
  assign imag_negated = -imag_part;

  always_ff @(posedge clk) begin
    real_abs   <= real_part[17] ? real_negated[16:0] : real_part[16:0];
    imag_abs   <= imag_part[17] ? imag_negated[16:0] : imag_part[16:0];
    real_neg   <= real_part[17];
    imag_neg   <= imag_part[17];
    sum_3      <= sum_2;
    reliable_3 <= reliable_2;
  end

  // OCTANT FOLD
  logic        fold_swap;
  logic        fold_zero;
  logic [16:0] fold_den;
  logic [16:0] div_num;
  logic [16:0] div_den;
  logic [22:0] div_side;

  assign fold_swap = imag_abs > real_abs;
  assign fold_zero = (real_abs | imag_abs) == '0;
  assign fold_den  = fold_swap ? imag_abs : real_abs;

  always_ff @(posedge clk) begin
    div_num  <= fold_swap ? real_abs : imag_abs;
    div_den  <= {fold_den[16:1], fold_den[0] | fold_zero};
    div_side <= {sum_3, reliable_3, fold_swap, real_neg, imag_neg, fold_zero};
  end

  // DIVIDER
  logic [DIVIDER_STEPS-1:0] quotient;
  logic [16:0]              quotient_den;
  logic [22:0]              quotient_side;

  sde_divider #(
    .WIDTH    (17),
    .STEPS    (DIVIDER_STEPS),
    .SIDE     (23),
    .PASS_DEN (1)
  ) u_divider (
    .clk      (clk),
    .num      (div_num),
    .den      (div_den),
    .side_in  (div_side),
    .quotient (quotient),
    .den_out  (quotient_den),
    .side_out (quotient_side)
  );

  // TABLE LOOKUP
  // q[15:6] picks the entry and q[5:0] interpolates towards the next one. The
  // divisor and the side fields wait alongside.
  logic [16:0] angle;                              // pi/262144
  logic [14:0] mag;                                // 1/65536
  logic [16:0] mag_den_21;
  logic [16:0] mag_den_22;
  logic [16:0] mag_den;
  logic [21:0] side_21;
  logic [21:0] side_22;
  logic [21:0] side_23;

  sde_atan_rom u_atan_rom (
    .clk      (clk),
    .index    (quotient[15:6]),
    .fraction (quotient[5:0]),
    .value    (angle)
  );

  sde_mag_rom u_mag_rom (
    .clk      (clk),
    .index    (quotient[15:6]),
    .fraction (quotient[5:0]),
    .value    (mag)
  );

  // Both products zero forces den to 1 for the divider, but M must be 0 there.
  always_ff @(posedge clk) begin
    mag_den_21 <= quotient_side[0] ? '0 : quotient_den;
    side_21    <= quotient_side[22:1];
    mag_den_22 <= mag_den_21;
    side_22    <= side_21;
    mag_den    <= mag_den_22;
    side_23    <= side_22;
  end

  // QUADRANT AND MAGNITUDE PRODUCTS
  logic [17:0]        sum_23;
  logic               reliable_23;
  logic               swap_23;
  logic               real_neg_23;
  logic               imag_neg_23;
  logic               angle_negate;
  logic signed [19:0] angle_offset;
  logic signed [19:0] angle_rounded;
  logic [21:0]        mag_low_full;
  logic [21:0]        mag_high;
  logic [21:0]        mag_middle;
  logic [16:0]        mag_low;
  logic signed [18:0] margin;
  logic [17:0]        sum_24;
  logic               reliable_24;
  logic signed [7:0]  residual_24;

  assign {sum_23, reliable_23, swap_23, real_neg_23, imag_neg_23} = side_23;

  // The quadrant restore and the rounding constant 2048 fold into one offset and one add.
  assign angle_negate = swap_23 ^ real_neg_23 ^ imag_neg_23;

  always_comb begin
    case ({swap_23, real_neg_23, imag_neg_23})
      3'b000:  angle_offset = 20'sd2048;
      3'b001:  angle_offset = 20'sd2048;
      3'b010:  angle_offset = 20'sd264192;
      3'b011:  angle_offset = -20'sd260096;
      3'b100:  angle_offset = 20'sd133120;
      3'b101:  angle_offset = -20'sd129024;
      3'b110:  angle_offset = 20'sd133120;
      default: angle_offset = -20'sd129024;
    endcase
  end

  assign angle_rounded = angle_offset + (angle_negate ? -$signed({3'b000, angle}) : $signed({3'b000, angle}));
  assign mag_low_full  = mag_den * mag[4:0];

  always_ff @(posedge clk) begin
    mag_high    <= mag_den * mag[14:10];
    mag_middle  <= mag_den * mag[9:5];
    mag_low     <= mag_low_full[21:5];
    margin      <= $signed({1'b0, sum_23}) - $signed({1'b0, mag_den, 1'b0});
    sum_24      <= sum_23;
    reliable_24 <= reliable_23;
    residual_24 <= angle_rounded[19:12];
  end

  // MAGNITUDE SUM
  // den * G / 32 in two adds, then the shift by 11 bits that completes >> 16.
  logic [26:0]        mag_upper;
  logic [16:0]        mag_low_25;
  logic [26:0]        mag_product;
  logic [15:0]        mag_scaled;
  logic signed [18:0] margin_25;
  logic signed [18:0] margin_26;
  logic [17:0]        sum_25;
  logic [17:0]        sum_26;
  logic               reliable_25;
  logic               reliable_26;
  logic signed [7:0]  residual_25;
  logic signed [7:0]  residual_26;

  assign mag_product = mag_upper + 27'(mag_low_25);

  always_ff @(posedge clk) begin
    mag_upper   <= {mag_high, 5'd0} + 27'(mag_middle);
    mag_low_25  <= mag_low;
    margin_25   <= margin;
    sum_25      <= sum_24;
    reliable_25 <= reliable_24;
    residual_25 <= residual_24;
    mag_scaled  <= mag_product[26:11];
    margin_26   <= margin_25;
    sum_26      <= sum_25;
    reliable_26 <= reliable_25;
    residual_26 <= residual_25;
  end

  // MATCH SCORE
  logic signed [19:0] score_raw;

  assign score_raw = margin_26 - $signed({3'b000, mag_scaled, 1'b0});

  always_ff @(posedge clk) begin
    score    <= score_raw[19] ? '0 : score_raw[17:0];
    sum      <= sum_26;
    reliable <= reliable_26;
    residual <= residual_26;
  end

endmodule
