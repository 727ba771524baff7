// Selector stage: keeps the reliable lane with the lowest match score so far.
module sde_select #(
  parameter int INDEX = 0,
  parameter int TAG   = 7
) (
  input  logic              clk,

  // BEST SO FAR
  input  logic              best_found_in,
  input  logic [17:0]       best_score_in,
  input  logic [17:0]       best_sum_in,
  input  logic [2:0]        best_lane_in,
  input  logic signed [7:0] best_residual_in,
  input  logic [TAG-1:0]    tag_in,

  // THIS LANE
  input  logic              lane_reliable,
  input  logic [17:0]       lane_score,
  input  logic [17:0]       lane_sum,
  input  logic signed [7:0] lane_residual,

  // UPDATED BEST
  output logic              best_found,
  output logic [17:0]       best_score,
  output logic [17:0]       best_sum,
  output logic [2:0]        best_lane,
  output logic signed [7:0] best_residual,
  output logic [TAG-1:0]    tag
);

  always_ff @(posedge clk) begin
    tag <= tag_in;
  end

  if (INDEX == 0) begin : g_first
    // Fields of a best that was not found never reach the result, so lane 0 needs no mux.
    always_ff @(posedge clk) begin
      best_found    <= lane_reliable;
      best_score    <= lane_score;
      best_sum      <= lane_sum;
      best_residual <= lane_residual;
    end

    assign best_lane = 3'd0;
  end else begin : g_next
    localparam int LANE_BITS = $clog2(INDEX + 1);

    logic                 take;
    logic [LANE_BITS-1:0] lane;

    // Ties keep the lower lane.
    assign take = lane_reliable && (!best_found_in || lane_score < best_score_in);

    always_ff @(posedge clk) begin
      best_found    <= best_found_in || lane_reliable;
      best_score    <= take ? lane_score : best_score_in;
      best_sum      <= take ? lane_sum : best_sum_in;
      best_residual <= take ? lane_residual : best_residual_in;
      lane          <= take ? LANE_BITS'(INDEX) : best_lane_in[LANE_BITS-1:0];
    end

    // Only the bits that can reach INDEX are registered.
    assign best_lane = 3'(lane);
  end

endmodule
