// Confidence of the selected lane and the packed result word.
module sde_conf #(
  parameter int TAG = 7
) (
  input  logic              clk,

  // SELECTED LANE
  input  logic              found,
  input  logic [17:0]       score,
  input  logic [17:0]       sum,
  input  logic [2:0]        lane,
  input  logic signed [7:0] residual,
  input  logic [TAG-1:0]    tag_in,      // {sof, eol, eof, base}

  // RESULT
  output logic [31:0]       result
);

  localparam int SIDE = 1 + 3 + 8 + TAG;

  // RATIO DIVIDER
  logic [7:0]      ratio;
  logic [17:0]     unused_den;
  logic [SIDE-1:0] side;

  sde_divider #(
    .WIDTH    (18),
    .STEPS    (8),
    .SIDE     (SIDE),
    .PASS_DEN (0)
  ) u_divider (
    .clk      (clk),
    .num      (score),
    .den      (sum),
    .side_in  ({found, lane, residual, tag_in}),
    .quotient (ratio),
    .den_out  (unused_den),
    .side_out (side)
  );

  // RESULT FIELDS
  logic               out_found;
  logic [2:0]         out_lane;
  logic signed [7:0]  out_residual;
  logic               out_sof;
  logic               out_eol;
  logic               out_eof;
  logic [3:0]         out_base;
  logic signed [12:0] disparity_next;

  assign {out_found, out_lane, out_residual, out_sof, out_eol, out_eof, out_base} = side;

  assign disparity_next = $signed({1'b0, out_base, 8'd0}) + $signed({3'b000, out_lane, 7'd0}) + 13'(out_residual);

  // RESULT REGISTER
  // The disparity lies within +-4096, so only its low 13 bits are registered and the sign is repeated.
  logic signed [12:0] disparity;
  logic [7:0]         confidence;
  logic [2:0]         lane_index;
  logic [2:0]         flags;
  logic               reliable;

  always_ff @(posedge clk) begin
    disparity  <= out_found ? disparity_next : '0;
    confidence <= out_found ? ~ratio : '0;
    lane_index <= out_found ? out_lane : '0;
    flags      <= {out_eol, out_eof, out_sof};
    reliable   <= out_found;
  end

  assign result = {reliable, flags, 1'b0, lane_index, confidence, {3{disparity[12]}}, disparity};

endmodule
