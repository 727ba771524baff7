// Energy and phase-derivative reliability test of one eye.
module sde_reliab (
  input  logic              clk,
  input  logic              in_valid,     // stage 10
  input  logic signed [8:0] c_in,         // stage 10, column x+1
  input  logic signed [8:0] s_in,
  input  logic [7:0]        tau,          // stage 14
  output logic signed [8:0] c_out,        // stage 19, column x
  output logic signed [8:0] s_out,
  output logic [16:0]       rho2,
  output logic              reliable
);

  // COLUMN REGISTERS
  logic signed [8:0] c_centre, c_previous;
  logic signed [8:0] s_centre, s_previous;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      c_centre   <= c_in;
      c_previous <= c_centre;
      s_centre   <= s_in;
      s_previous <= s_centre;
    end
  end

  // STAGE 11: slopes and magnitudes
  // A magnitude has the lowest bit of its value, so only bits 7:1 are stored.
  logic signed [8:0] c_11, s_11;
  logic signed [9:0] c_slope_11, s_slope_11;
  logic [7:1]        c_upper_11, s_upper_11;
  logic [7:0]        c_magnitude, s_magnitude;

  assign c_magnitude = 8'(c_centre < 0 ? -c_centre : c_centre);
  assign s_magnitude = 8'(s_centre < 0 ? -s_centre : s_centre);

  always_ff @(posedge clk) begin
    c_11       <= c_centre;
    s_11       <= s_centre;
    c_slope_11 <= 10'(c_in) - 10'(c_previous);
    s_slope_11 <= 10'(s_in) - 10'(s_previous);
    c_upper_11 <= c_magnitude[7:1];
    s_upper_11 <= s_magnitude[7:1];
  end

  // STAGE 12: partial products
  // Each multiply is cut by its second operand into four-bit parts, the top
  // part of a slope keeping its sign. Bits 1:0 of |C| * |C|[3:0] are those of
  // C * C, which is 0 or 1 modulo 4, so only bits 11:2 are stored.
  logic [7:0]              c_abs, s_abs;
  logic [11:0]             c_low_product, s_low_product;
  logic signed [8:0]       c_12, s_12;
  logic [11:2]             c_square_low_12, s_square_low_12;
  logic [11:0]             c_square_high_12, s_square_high_12;
  logic signed [1:0][12:0] cs_low_12;            // C * Sx, bits 3:0 and 7:4
  logic signed [1:0][12:0] sc_low_12;            // S * Cx
  logic signed [9:0]       cs_high_12, sc_high_12;

  assign c_abs         = {c_upper_11, c_11[0]};
  assign s_abs         = {s_upper_11, s_11[0]};
  assign c_low_product = c_abs * c_abs[3:0];
  assign s_low_product = s_abs * s_abs[3:0];

  always_ff @(posedge clk) begin
    c_12             <= c_11;
    s_12             <= s_11;
    c_square_low_12  <= c_low_product[11:2];
    s_square_low_12  <= s_low_product[11:2];
    c_square_high_12 <= c_abs * c_abs[7:4];
    s_square_high_12 <= s_abs * s_abs[7:4];
    cs_low_12[0]     <= c_11 * $signed({1'b0, s_slope_11[3:0]});
    cs_low_12[1]     <= c_11 * $signed({1'b0, s_slope_11[7:4]});
    cs_high_12       <= c_11 * $signed(s_slope_11[9:8]);
    sc_low_12[0]     <= s_11 * $signed({1'b0, c_slope_11[3:0]});
    sc_low_12[1]     <= s_11 * $signed({1'b0, c_slope_11[7:4]});
    sc_high_12       <= s_11 * $signed(c_slope_11[9:8]);
  end

  // STAGE 13: energy and the two cross products
  function automatic logic [16:0] square(input logic [11:2] low, input logic lowest, input logic [11:0] high);
    return 17'({low, 1'b0, lowest}) + {1'b0, high, 4'b0000};
  endfunction

  function automatic logic signed [18:0] cross_product(input logic [1:0][12:0] low, input logic signed [9:0] high);
    return 19'($signed(low[0])) + (19'($signed(low[1])) <<< 4) + (19'(high) <<< 8);
  endfunction

  logic signed [8:0]  c_13, s_13;
  logic [16:0]        rho2_13;
  logic signed [18:0] cs_13, sc_13;

  always_ff @(posedge clk) begin
    c_13    <= c_12;
    s_13    <= s_12;
    rho2_13 <= square(c_square_low_12, c_12[0], c_square_high_12) + square(s_square_low_12, s_12[0], s_square_high_12);
    cs_13   <= cross_product(cs_low_12, cs_high_12);
    sc_13   <= cross_product(sc_low_12, sc_high_12);
  end

  // STAGE 14: N and the two parts of 181 * rho2
  // Both sides of the compare are even, so the test runs on E/2 and
  // TAU * 181 * rho2, with 181 * rho2 = 16 * (11 * rho2) + 5 * rho2. Since 5 is
  // 1 modulo 4, the lowest two bits of 5 * rho2 are those of rho2 and are not
  // stored.
  logic signed [8:0]  c_14, s_14;
  logic [16:0]        rho2_14;
  logic signed [18:0] n_14;
  logic [20:0]        eleven_14;
  logic [19:2]        five_upper_14;
  logic [19:0]        five;

  assign five = {rho2_13, 2'b00} + {3'b000, rho2_13};

  always_ff @(posedge clk) begin
    c_14          <= c_13;
    s_14          <= s_13;
    rho2_14       <= rho2_13;
    n_14          <= cs_13 - sc_13;
    eleven_14     <= {rho2_13, 3'b000} + {3'b000, rho2_13, 1'b0} + {4'b0000, rho2_13};
    five_upper_14 <= five[19:2];
  end

  // STAGE 15: 181 * rho2, and the eye's own TAU
  // 181 * rho2 is 1 modulo 4 times rho2 as well, so its two lowest bits are
  // not stored either. TAU gates 25 bits of every row, so each eye takes its
  // own copy rather than share one register across both.
  logic signed [8:0]  c_15, s_15;
  logic [16:0]        rho2_15;
  logic signed [18:0] n_15;
  logic [24:2]        target_upper_15;
  logic [7:0]         tau_15;
  logic [24:0]        target;

  assign target = {eleven_14, 4'b0000} + {5'b00000, five_upper_14, rho2_14[1:0]};

  always_ff @(posedge clk) begin
    c_15            <= c_14;
    s_15            <= s_14;
    rho2_15         <= rho2_14;
    n_15            <= n_14;
    target_upper_15 <= target[24:2];
    tau_15          <= tau;
  end

  // STAGE 16: E/2, and the TAU product reduced to four words
  // The eight rows go through two levels of 3:2 compressors here and two in
  // the next stage. Only the bits that a word can reach are stored.
  function automatic logic [1:0][32:0] compress(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    logic [1:0][32:0] words;
    words[0] = a ^ b ^ c;
    words[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return words;
  endfunction

  logic [24:0]      target_15;
  logic [7:0][32:0] tau_row;
  logic [1:0][32:0] level_1a, level_1b, level_2a, level_2b;

  assign target_15 = {target_upper_15, rho2_15[1:0]};

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++)
      tau_row[bit_index] = tau_15[bit_index] ? 33'(target_15) << bit_index : 33'd0;
    level_1a = compress(tau_row[0], tau_row[1], tau_row[2]);
    level_1b = compress(tau_row[3], tau_row[4], tau_row[5]);
    level_2a = compress(level_1a[0], level_1a[1], level_1b[0]);
    level_2b = compress(level_1b[1], tau_row[6], tau_row[7]);
  end

  // E/2 is odd exactly when rho2 is, so its bit 0 is not stored.
  logic signed [26:0] half_error;
  logic signed [8:0]  c_16, s_16;
  logic [16:0]        rho2_16;
  logic [26:1]        half_error_upper_16;
  logic [29:0]        word_a_16;
  logic [27:3]        word_b_16;
  logic [31:5]        word_c_16;
  logic [31:7]        word_d_16;

  assign half_error = (27'(n_15) <<< 7) - $signed({2'b00, target_15});

  always_ff @(posedge clk) begin
    c_16                <= c_15;
    s_16                <= s_15;
    rho2_16             <= rho2_15;
    half_error_upper_16 <= half_error[26:1];
    word_a_16           <= level_2a[0][29:0];
    word_b_16           <= level_2a[1][27:3];
    word_c_16           <= level_2b[0][31:5];
    word_d_16           <= level_2b[1][31:7];
  end

  // STAGE 17: the TAU product as a sum and a carry word
  // No word can exceed the product, which stays below 2^33, and bits 4:0 of
  // the carry word are always 0.
  logic [1:0][32:0] level_3, level_4;

  always_comb begin
    level_3 = compress(33'(word_a_16), {5'b0, word_b_16, 3'b000}, {1'b0, word_c_16, 5'b00000});
    level_4 = compress(level_3[0], level_3[1], {1'b0, word_d_16, 7'b0000000});
  end

  logic signed [8:0] c_17, s_17;
  logic [16:0]       rho2_17;
  logic [26:1]       half_error_upper_17;
  logic [31:0]       bound_sum_17;
  logic [32:5]       bound_carry_17;

  always_ff @(posedge clk) begin
    c_17                <= c_16;
    s_17                <= s_16;
    rho2_17             <= rho2_16;
    half_error_upper_17 <= half_error_upper_16;
    bound_sum_17        <= level_4[0][31:0];
    bound_carry_17      <= level_4[1][32:5];
  end

  // STAGE 18: TAU * 181 * rho2
  logic signed [8:0] c_18, s_18;
  logic [16:0]       rho2_18;
  logic [26:1]       half_error_upper_18;
  logic [32:0]       bound_18;

  always_ff @(posedge clk) begin
    c_18                <= c_17;
    s_18                <= s_17;
    rho2_18             <= rho2_17;
    half_error_upper_18 <= half_error_upper_17;
    bound_18            <= {1'b0, bound_sum_17} + {bound_carry_17, 5'b00000};
  end

  // STAGE 19: strict compare |E/2| * 256 < TAU * 181 * rho2
  logic signed [35:0] scaled_error;
  logic signed [35:0] bound;
  logic signed [35:0] above;
  logic signed [35:0] below;

  assign scaled_error = 36'($signed({half_error_upper_18, rho2_18[0], 8'h00}));
  assign bound        = $signed({3'b000, bound_18});
  assign above        = scaled_error - bound;
  assign below        = scaled_error + bound;

  always_ff @(posedge clk) begin
    c_out    <= c_18;
    s_out    <= s_18;
    rho2     <= rho2_18;
    reliable <= (above < 0) && (below > 0);
  end

endmodule
