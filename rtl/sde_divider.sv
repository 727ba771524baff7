// Pipelined non-restoring divider, one quotient bit per stage.
module sde_divider #(
  parameter int WIDTH    = 17,  // numerator and divisor
  parameter int STEPS    = 10,
  parameter int SIDE     = 1,   // fields that travel with the division
  parameter bit PASS_DEN = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] num,       // must not exceed den
  input  logic [WIDTH-1:0] den,
  input  logic [SIDE-1:0]  side_in,
  output logic [STEPS-1:0] quotient,  // first step in the MSB
  output logic [WIDTH-1:0] den_out,
  output logic [SIDE-1:0]  side_out
);

  // The remainder is not restored. A step adds the divisor back when the last
  // remainder was negative, which gives the same quotient bits. The choice
  // comes from the previous quotient bit, a register, so no select follows the
  // adder.
  for (genvar i = 0; i < STEPS; i++) begin : g_step
    logic signed [WIDTH:0]   rest_in;
    logic [WIDTH-1:0]        den_in;
    logic                    subtract;
    logic [SIDE-1:0]         side;
    logic [i:0]              bits;
    logic [WIDTH+1:0]        operand;
    logic [WIDTH+1:0]        trial;

    // STEP INPUTS
    if (i == 0) begin : g_first
      assign rest_in  = $signed({1'b0, num});
      assign den_in   = den;
      assign subtract = 1'b1;
    end else begin : g_next
      assign rest_in  = g_step[i-1].g_rest.rest;
      assign den_in   = g_step[i-1].g_divisor.divisor;
      assign subtract = g_step[i-1].bits[0];
    end

    // TRIAL
    assign operand = {2'b00, den_in} ^ {(WIDTH + 2){subtract}};
    assign trial   = {rest_in, 1'b0} + operand + (WIDTH + 2)'(subtract);

    // QUOTIENT BITS
    if (i == 0) begin : g_bits_first
      always_ff @(posedge clk) begin
        bits <= ~trial[WIDTH+1];
        side <= side_in;
      end
    end else begin : g_bits_next
      always_ff @(posedge clk) begin
        bits <= {g_step[i-1].bits, ~trial[WIDTH+1]};
        side <= g_step[i-1].side;
      end
    end

    // REMAINDER AND DIVISOR
    if (i < STEPS - 1 || PASS_DEN) begin : g_divisor
      logic [WIDTH-1:0] divisor;

      always_ff @(posedge clk) begin
        divisor <= den_in;
      end
    end

    // The remainder stays within -den .. den, so WIDTH+1 bits hold it.
    if (i < STEPS - 1) begin : g_rest
      logic signed [WIDTH:0] rest;

      always_ff @(posedge clk) begin
        rest <= trial[WIDTH:0];
      end
    end
  end

  assign quotient = g_step[STEPS-1].bits;
  assign side_out = g_step[STEPS-1].side;

  if (PASS_DEN) begin : g_den_out
    assign den_out = g_step[STEPS-1].g_divisor.divisor;
  end else begin : g_no_den_out
    assign den_out = '0;
  end

endmodule
