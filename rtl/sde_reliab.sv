// Energy and phase-derivative reliability test of one eye.
module sde_reliab (
  input  logic              clk,
  input  logic              in_valid,     // stage 9
  input  logic signed [8:0] c_in,         // from stage 9, column x+1
  input  logic signed [8:0] s_in,
  input  logic [7:0]        tau,          // stage 13
  output logic signed [8:0] c_out,        // stage 15, column x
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

  // STAGE 10: slopes and magnitudes
  logic signed [8:0] c_10, s_10;
  logic signed [9:0] c_slope_10, s_slope_10;
  logic [7:0]        c_abs_10, s_abs_10;

  always_ff @(posedge clk) begin
    c_10       <= c_centre;
    s_10       <= s_centre;
    c_slope_10 <= 10'(c_in) - 10'(c_previous);
    s_slope_10 <= 10'(s_in) - 10'(s_previous);
    c_abs_10   <= 8'(c_centre < 0 ? -c_centre : c_centre);
    s_abs_10   <= 8'(s_centre < 0 ? -s_centre : s_centre);
  end

  // STAGE 11: partial products
  // Each multiply is cut by its second operand into four-bit parts, the top
  // part of a slope keeping its sign.
  logic signed [8:0]       c_11, s_11;
  logic [1:0][11:0]        c_square_11, s_square_11;
  logic signed [2:0][13:0] cs_11;                // C * Sx
  logic signed [2:0][13:0] sc_11;                // S * Cx

  always_ff @(posedge clk) begin
    c_11           <= c_10;
    s_11           <= s_10;
    c_square_11[0] <= c_abs_10 * c_abs_10[3:0];
    c_square_11[1] <= c_abs_10 * c_abs_10[7:4];
    s_square_11[0] <= s_abs_10 * s_abs_10[3:0];
    s_square_11[1] <= s_abs_10 * s_abs_10[7:4];
    cs_11[0]       <= c_10 * $signed({1'b0, s_slope_10[3:0]});
    cs_11[1]       <= c_10 * $signed({1'b0, s_slope_10[7:4]});
    cs_11[2]       <= c_10 * $signed(s_slope_10[9:8]);
    sc_11[0]       <= s_10 * $signed({1'b0, c_slope_10[3:0]});
    sc_11[1]       <= s_10 * $signed({1'b0, c_slope_10[7:4]});
    sc_11[2]       <= s_10 * $signed(c_slope_10[9:8]);
  end

  // STAGE 12: energy and the two cross products
  logic signed [8:0]  c_12, s_12;
  logic [16:0]        rho2_12;
  logic signed [18:0] cs_12, sc_12;

  always_ff @(posedge clk) begin
    c_12    <= c_11;
    s_12    <= s_11;
    rho2_12 <= 17'(c_square_11[0]) + {1'b0, c_square_11[1], 4'b0000}
             + 17'(s_square_11[0]) + {1'b0, s_square_11[1], 4'b0000};
    cs_12   <= 19'($signed(cs_11[0])) + (19'($signed(cs_11[1])) <<< 4) + (19'($signed(cs_11[2])) <<< 8);
    sc_12   <= 19'($signed(sc_11[0])) + (19'($signed(sc_11[1])) <<< 4) + (19'($signed(sc_11[2])) <<< 8);
  end

  // STAGE 13: N and 402 * rho2
  logic signed [8:0]  c_13, s_13;
  logic [16:0]        rho2_13;
  logic signed [18:0] n_13;
  logic [25:0]        target_13;

  always_ff @(posedge clk) begin
    c_13      <= c_12;
    s_13      <= s_12;
    rho2_13   <= rho2_12;
    n_13      <= cs_12 - sc_12;
    target_13 <= {rho2_12, 8'b0} + {1'b0, rho2_12, 7'b0} + {5'b0, rho2_12, 4'b0} + {8'b0, rho2_12, 1'b0};
  end

  // STAGE 14: E, and TAU * 402 * rho2 as a sum and a carry word
  // The eight rows of the TAU product go through four levels of 3:2 compressors
  // and are added only inside the compare. No word can exceed the product,
  // which stays below 2^34, so nothing is lost at the top.
  function automatic logic [1:0][33:0] compress(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    logic [1:0][33:0] words;
    words[0] = a ^ b ^ c;
    words[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return words;
  endfunction

  logic [7:0][33:0] tau_row;
  logic [1:0][33:0] level_1a, level_1b, level_2a, level_2b, level_3, level_4;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++)
      tau_row[bit_index] = tau[bit_index] ? 34'(target_13) << bit_index : 34'd0;
    level_1a = compress(tau_row[0], tau_row[1], tau_row[2]);
    level_1b = compress(tau_row[3], tau_row[4], tau_row[5]);
    level_2a = compress(level_1a[0], level_1a[1], level_1b[0]);
    level_2b = compress(level_1b[1], tau_row[6], tau_row[7]);
    level_3  = compress(level_2a[0], level_2a[1], level_2b[0]);
    level_4  = compress(level_3[0], level_3[1], level_2b[1]);
  end

  logic signed [8:0]  c_14, s_14;
  logic [16:0]        rho2_14;
  logic signed [27:0] error_14;
  logic [33:0]        bound_sum_14, bound_carry_14;

  always_ff @(posedge clk) begin
    c_14           <= c_13;
    s_14           <= s_13;
    rho2_14        <= rho2_13;
    error_14       <= (28'(n_13) <<< 8) - $signed({2'b00, target_13});
    bound_sum_14   <= level_4[0];
    bound_carry_14 <= level_4[1];
  end

  // STAGE 15: strict compare |E| * 256 < TAU * 402 * rho2
  logic signed [37:0] scaled_error;
  logic signed [37:0] above;
  logic signed [37:0] below;

  assign scaled_error = 38'(error_14) <<< 8;
  assign above        = scaled_error - $signed({4'b0, bound_sum_14}) - $signed({4'b0, bound_carry_14});
  assign below        = scaled_error + $signed({4'b0, bound_sum_14}) + $signed({4'b0, bound_carry_14});

  always_ff @(posedge clk) begin
    c_out    <= c_14;
    s_out    <= s_14;
    rho2     <= rho2_14;
    reliable <= (above < 0) && (below > 0);
  end

endmodule
