// Lane unit: right-eye delay line, the disparity lanes, the selector and the confidence.
module sde_lanes #(
  parameter int LANES = 6
) (
  input  logic              clk,
  input  logic              rst_n,

  // FILTER STREAM
  input  logic              flt_valid,
  input  logic              flt_res,
  input  logic [11:0]       flt_x,
  input  logic              flt_sof,
  input  logic              flt_eol,
  input  logic              flt_eof,
  input  logic [3:0]        flt_base,
  input  logic signed [8:0] flt_cl,
  input  logic signed [8:0] flt_sl,
  input  logic [16:0]       flt_rho2l,
  input  logic              flt_rell,
  input  logic signed [8:0] flt_cr,
  input  logic signed [8:0] flt_sr,
  input  logic [16:0]       flt_rho2r,
  input  logic              flt_relr,

  // RESULTS
  output logic              out_valid,
  output logic [31:0]       out_data
);

  localparam int LANE_STAGES = 18;                              // sde_lane input to score
  localparam int LATENCY     = LANES + LANE_STAGES + 8 + 1;     // input register to result register
  localparam int TAG         = 7;
  localparam int LEFT        = 9 + 9 + 17 + 1 + 3;
  localparam int RIGHT       = 9 + 9 + 17 + 1;

  // SLOT VALID CHAIN
  // Fill slots at the start of a row carry no result and are dropped here, so every register below
  // advances on result columns only.
  logic [LATENCY:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:0], flt_valid && flt_res};
    end
  end

  assign out_valid = valid[LATENCY];

  // OPEN LANES
  // Lane k is open when x - 16*BASE - 8k >= 0.
  logic signed [13:0] lead;
  logic [2:0]         open_lanes;

  assign lead = $signed({2'b00, flt_x}) - $signed({6'd0, flt_base, 4'd0});

  always_comb begin
    open_lanes = '0;
    for (int k = 0; k < LANES; k++) begin
      if (!lead[13] && lead[12:0] >= 13'(8 * k)) begin
        open_lanes = 3'(k + 1);
      end
    end
  end

  // INPUT REGISTER
  logic [LEFT-1:0]  left  [LANES];
  logic [RIGHT-1:0] right [LANES];

  always_ff @(posedge clk) begin
    left[0]  <= {flt_cl, flt_sl, flt_rho2l, flt_rell, open_lanes};
    right[0] <= {flt_cr, flt_sr, flt_rho2r, flt_relr};
  end

  // LEFT HOPS AND RIGHT DELAY SECTIONS
  for (genvar k = 1; k < LANES; k++) begin : g_hop
    always_ff @(posedge clk) begin
      if (valid[k-1]) begin
        left[k] <= left[k-1];
      end
    end

    sde_delay #(
      .WIDTH (RIGHT),
      .DEPTH (9)
    ) u_section (
      .clk   (clk),
      .shift (valid[k-1]),
      .din   (right[k-1]),
      .dout  (right[k])
    );
  end

  // TAG DELAY
  logic [TAG-1:0] tag [LANES+1];

  sde_delay #(
    .WIDTH (TAG),
    .DEPTH (LANE_STAGES + 1)
  ) u_tag_delay (
    .clk   (clk),
    .shift (1'b1),
    .din   ({flt_sof, flt_eol, flt_eof, flt_base}),
    .dout  (tag[0])
  );

  // LANES AND SELECTOR
  logic              best_found    [LANES+1];
  logic [17:0]       best_score    [LANES+1];
  logic [17:0]       best_sum      [LANES+1];
  logic [2:0]        best_lane     [LANES+1];
  logic signed [7:0] best_residual [LANES+1];

  assign best_found[0]    = 1'b0;
  assign best_score[0]    = '0;
  assign best_sum[0]      = '0;
  assign best_lane[0]     = '0;
  assign best_residual[0] = '0;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic              reliable;
    logic [17:0]       score;
    logic [17:0]       sum;
    logic signed [7:0] residual;

    sde_lane #(
      .INDEX (k)
    ) u_lane (
      .clk        (clk),
      .cl         (left[k][LEFT-1 -: 9]),
      .sl         (left[k][LEFT-10 -: 9]),
      .rho2l      (left[k][LEFT-19 -: 17]),
      .rell       (left[k][3]),
      .open_lanes (left[k][2:0]),
      .cr         (right[k][RIGHT-1 -: 9]),
      .sr         (right[k][RIGHT-10 -: 9]),
      .rho2r      (right[k][RIGHT-19 -: 17]),
      .relr       (right[k][0]),
      .reliable   (reliable),
      .score      (score),
      .sum        (sum),
      .residual   (residual)
    );

    sde_select #(
      .INDEX (k),
      .TAG   (TAG)
    ) u_select (
      .clk              (clk),
      .best_found_in    (best_found[k]),
      .best_score_in    (best_score[k]),
      .best_sum_in      (best_sum[k]),
      .best_lane_in     (best_lane[k]),
      .best_residual_in (best_residual[k]),
      .tag_in           (tag[k]),
      .lane_reliable    (reliable),
      .lane_score       (score),
      .lane_sum         (sum),
      .lane_residual    (residual),
      .best_found       (best_found[k+1]),
      .best_score       (best_score[k+1]),
      .best_sum         (best_sum[k+1]),
      .best_lane        (best_lane[k+1]),
      .best_residual    (best_residual[k+1]),
      .tag              (tag[k+1])
    );
  end

  // CONFIDENCE AND RESULT WORD
  sde_conf #(
    .TAG (TAG)
  ) u_conf (
    .clk      (clk),
    .found    (best_found[LANES]),
    .score    (best_score[LANES]),
    .sum      (best_sum[LANES]),
    .lane     (best_lane[LANES]),
    .residual (best_residual[LANES]),
    .tag_in   (tag[LANES]),
    .result   (out_data)
  );

endmodule
