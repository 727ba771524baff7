// One disparity lane: phase difference, octant fold, division, table lookup and match score.
module sde_lane #(
  parameter int INDEX = 0
) (
  input  logic               clk,

  // LEFT EYE HOP
  input  logic signed [8:0]  cl,
  input  logic signed [8:0]  sl,
  input  logic [16:0]        rho2l,
  input  logic               rell,
  input  logic [2:0]         open_lanes,   // lanes whose right column lies inside the row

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

  // PRODUCTS
  logic signed [17:0] prod_cc;
  logic signed [17:0] prod_ss;
  logic signed [17:0] prod_cs;
  logic signed [17:0] prod_sc;
  logic [17:0]        sum_1;
  logic               reliable_1;

  always_ff @(posedge clk) begin
    prod_cc    <= cl * cr;
    prod_ss    <= sl * sr;
    prod_cs    <= cl * sr;
    prod_sc    <= sl * cr;
    sum_1      <= rho2l + rho2r;
    reliable_1 <= (open_lanes > 3'(INDEX)) && rell && relr;
  end

  // REAL AND IMAGINARY PARTS
  logic signed [18:0] real_part;
  logic signed [18:0] imag_part;
  logic [17:0]        sum_2;
  logic               reliable_2;

  always_ff @(posedge clk) begin
    real_part  <= prod_cc + prod_ss;
    imag_part  <= prod_cs - prod_sc;
    sum_2      <= sum_1;
    reliable_2 <= reliable_1;
  end

  // ABSOLUTE VALUES
  logic signed [18:0] real_negated;
  logic signed [18:0] imag_negated;
  logic [16:0]        real_abs;
  logic [16:0]        imag_abs;
  logic               real_neg;
  logic               imag_neg;
  logic [17:0]        sum_3;
  logic               reliable_3;

  assign real_negated = -real_part;
  assign imag_negated = -imag_part;

  always_ff @(posedge clk) begin
    real_abs   <= real_part[18] ? real_negated[16:0] : real_part[16:0];
    imag_abs   <= imag_part[18] ? imag_negated[16:0] : imag_part[16:0];
    real_neg   <= real_part[18];
    imag_neg   <= imag_part[18];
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
  logic [10:0] atan_value;
  logic [8:0]  mag_value;
  logic [10:0] angle;
  logic [8:0]  mag;
  logic [16:0] den_5;
  logic [22:0] side_5;

  sde_atan_rom u_atan_rom (
    .index (quotient),
    .value (atan_value)
  );

  sde_mag_rom u_mag_rom (
    .index (quotient),
    .value (mag_value)
  );

  always_ff @(posedge clk) begin
    angle  <= atan_value;
    mag    <= mag_value;
    den_5  <= quotient_den;
    side_5 <= quotient_side;
  end

  // QUADRANT AND MAGNITUDE PRODUCTS
  logic [17:0]        sum_5;
  logic               reliable_5;
  logic               swap_5;
  logic               real_neg_5;
  logic               imag_neg_5;
  logic               zero_5;
  logic [16:0]        mag_den;
  logic               angle_negate;
  logic signed [13:0] angle_offset;
  logic signed [13:0] angle_rounded;
  logic [20:0]        mag_high;
  logic [21:0]        mag_low;
  logic signed [18:0] margin;
  logic [17:0]        sum_6;
  logic               reliable_6;
  logic signed [7:0]  residual_6;

  assign {sum_5, reliable_5, swap_5, real_neg_5, imag_neg_5, zero_5} = side_5;

  // Both products zero forces den to 1 for the divider, but M must be 0 there.
  assign mag_den = zero_5 ? '0 : den_5;

  // t = +-(C +- angle) folded into one add, with the rounding constant 32 inside C.
  assign angle_negate = swap_5 ^ real_neg_5 ^ imag_neg_5;

  always_comb begin
    case ({swap_5, real_neg_5, imag_neg_5})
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

  assign angle_rounded = angle_offset + (angle_negate ? -$signed({3'b000, angle}) : $signed({3'b000, angle}));

  always_ff @(posedge clk) begin
    mag_high   <= mag_den * mag[8:5];
    mag_low    <= mag_den * mag[4:0];
    margin     <= $signed({1'b0, sum_5}) - $signed({1'b0, mag_den, 1'b0});
    sum_6      <= sum_5;
    reliable_6 <= reliable_5;
    residual_6 <= angle_rounded[13:6];
  end

  // MAGNITUDE SUM
  logic [25:0]        mag_product;
  logic [15:0]        mag_scaled;
  logic signed [18:0] margin_7;
  logic [17:0]        sum_7;
  logic               reliable_7;
  logic signed [7:0]  residual_7;

  assign mag_product = {mag_high, 5'b00000} + {4'b0000, mag_low};

  always_ff @(posedge clk) begin
    mag_scaled <= mag_product[25:10];
    margin_7   <= margin;
    sum_7      <= sum_6;
    reliable_7 <= reliable_6;
    residual_7 <= residual_6;
  end

  // MATCH SCORE
  logic signed [19:0] score_raw;

  assign score_raw = margin_7 - $signed({3'b000, mag_scaled, 1'b0});

  always_ff @(posedge clk) begin
    score    <= score_raw[19] ? '0 : score_raw[17:0];
    sum      <= sum_7;
    reliable <= reliable_7;
    residual <= residual_7;
  end

endmodule
