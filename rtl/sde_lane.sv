// One disparity lane: phase difference, octant fold, division, table lookup and match score.
module sde_lane (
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
  // Only q >> 6 reaches the tables, so the ten high quotient bits are all that is built.
  logic [9:0]  quotient;
  logic [16:0] quotient_den;
  logic [22:0] quotient_side;

  sde_divider #(
    .WIDTH    (17),
    .STEPS    (10),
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
  // Each table registers its index, looks up a segment base and an offset, and
  // adds them in a third stage. The divisor and the side fields wait alongside.
  logic [10:0] angle;
  logic [8:0]  mag;
  logic [16:0] mag_den_15;
  logic [16:0] mag_den_16;
  logic [16:0] mag_den;
  logic [21:0] side_15;
  logic [21:0] side_16;
  logic [21:0] side_17;

  sde_atan_rom u_atan_rom (
    .clk   (clk),
    .index (quotient),
    .value (angle)
  );

  sde_mag_rom u_mag_rom (
    .clk   (clk),
    .index (quotient),
    .value (mag)
  );

  // Both products zero forces den to 1 for the divider, but M must be 0 there.
  always_ff @(posedge clk) begin
    mag_den_15 <= quotient_side[0] ? '0 : quotient_den;
    side_15    <= quotient_side[22:1];
    mag_den_16 <= mag_den_15;
    side_16    <= side_15;
    mag_den    <= mag_den_16;
    side_17    <= side_16;
  end

  // QUADRANT AND MAGNITUDE PRODUCTS
  logic [17:0]        sum_17;
  logic               reliable_17;
  logic               swap_17;
  logic               real_neg_17;
  logic               imag_neg_17;
  logic               angle_negate;
  logic signed [13:0] angle_offset;
  logic signed [13:0] angle_rounded;
  logic [20:0]        mag_high;
  logic [21:0]        mag_low_full;
  logic [16:0]        mag_low;
  logic signed [18:0] margin;
  logic [17:0]        sum_18;
  logic               reliable_18;
  logic signed [7:0]  residual_18;

  assign {sum_17, reliable_17, swap_17, real_neg_17, imag_neg_17} = side_17;

  // The quadrant restore and the rounding constant 32 fold into one offset and one add.
  assign angle_negate = swap_17 ^ real_neg_17 ^ imag_neg_17;

  always_comb begin
    case ({swap_17, real_neg_17, imag_neg_17})
      3'b000:  angle_offset = 14'sd32;
      3'b001:  angle_offset = 14'sd32;
      3'b010:  angle_offset = 14'sd4128;
      3'b011:  angle_offset = -14'sd4064;
      3'b100:  angle_offset = 14'sd2080;
      3'b101:  angle_offset = -14'sd2016;
      3'b110:  angle_offset = 14'sd2080;
      default: angle_offset = -14'sd2016;
    endcase
  end

  assign mag_low_full = mag_den * mag[4:0];

  assign angle_rounded = angle_offset + (angle_negate ? -$signed({3'b000, angle}) : $signed({3'b000, angle}));

  always_ff @(posedge clk) begin
    mag_high    <= mag_den * mag[8:5];
    mag_low     <= mag_low_full[21:5];
    margin      <= $signed({1'b0, sum_17}) - $signed({1'b0, mag_den, 1'b0});
    sum_18      <= sum_17;
    reliable_18 <= reliable_17;
    residual_18 <= angle_rounded[13:6];
  end

  // MAGNITUDE SUM
  logic [21:0]        mag_product;
  logic [15:0]        mag_scaled;
  logic signed [18:0] margin_19;
  logic [17:0]        sum_19;
  logic               reliable_19;
  logic signed [7:0]  residual_19;

  // The low five bits of the second product cannot carry into bit 10, so they are not registered.
  assign mag_product = {1'b0, mag_high} + {5'd0, mag_low};

  always_ff @(posedge clk) begin
    mag_scaled  <= mag_product[20:5];
    margin_19   <= margin;
    sum_19      <= sum_18;
    reliable_19 <= reliable_18;
    residual_19 <= residual_18;
  end

  // MATCH SCORE
  logic signed [19:0] score_raw;

  assign score_raw = margin_19 - $signed({3'b000, mag_scaled, 1'b0});

  always_ff @(posedge clk) begin
    score    <= score_raw[19] ? '0 : score_raw[17:0];
    sum      <= sum_19;
    reliable <= reliable_19;
    residual <= residual_19;
  end

endmodule
