// Lane unit: right-eye delay line, the disparity lanes, the selector and the confidence.
module sde_lanes
  import sde_lane_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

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

  localparam int LATENCY = LANES + LANE_STAGES + 8 + 1;      // input register to result word
  localparam int TAG     = 7;
  localparam int EYE     = 9 + 9 + 17 + 1;

  // SLOT VALID CHAIN
  // Fill slots at the start of a row carry no result and are dropped here, so every register
  // below advances on result columns only.
  logic [LATENCY:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:0], flt_valid && flt_res};
    end
  end

  assign out_valid = valid[LATENCY];

  // CLOCK GATES
  // Every register below the valid chain is clocked while a result column
  // enters or is in flight ahead of the result word.
  logic busy;
  logic input_clk;
  logic select_clk;

  assign busy = (flt_valid && flt_res) || valid[LATENCY-1:0] != '0 || !rst_n;

  sde_icg u_input_icg (
    .clk     (clk),
    .en      (busy),
    .test_en (scan_en),
    .gclk    (input_clk)
  );

  sde_icg u_select_icg (
    .clk     (clk),
    .en      (busy),
    .test_en (scan_en),
    .gclk    (select_clk)
  );

  // INPUT REGISTER
  logic [EYE-1:0] left_in;
  logic [EYE-1:0] right_in;
  logic [8:0]     column;                                    // x / 8
  logic [TAG-1:0] tag_in;                                    // {sof, eol, eof, base}

  always_ff @(posedge input_clk) begin
    left_in  <= {flt_cl, flt_sl, flt_rho2l, flt_rell};
    right_in <= {flt_cr, flt_sr, flt_rho2r, flt_relr};
    column   <= flt_x[11:3];
    tag_in   <= {flt_sof, flt_eol, flt_eof, flt_base};
  end

  // OPEN LANES
  // Lane k is open when x - 16*BASE - 8k >= 0, that is when x/8 - 2*BASE >= k.
  logic signed [9:0] lead;
  logic [LANES-1:0]  lead_open;

  assign lead = $signed({1'b0, column}) - $signed({5'd0, tag_in[3:0], 1'b0});

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lead_open[k] = !lead[9] && lead[8:0] >= 9'(k);
    end
  end

  // TAG DELAY
  logic [TAG-1:0] tag_delayed;

  sde_delay #(
    .WIDTH (TAG),
    .DEPTH (LANE_STAGES)
  ) u_tag_delay (
    .clk   (input_clk),
    .shift (1'b1),
    .din   (tag_in),
    .dout  (tag_delayed)
  );

  // LANES
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [EYE-1:0]    left;
    logic [EYE-1:0]    right;
    logic [LANES-1:k]  open;                                 // this lane and those after it
    logic              reliable;
    logic [17:0]       score;
    logic [17:0]       sum;
    logic signed [7:0] residual;
    logic              lane_clk;

    sde_icg u_icg (
      .clk     (clk),
      .en      (busy),
      .test_en (scan_en),
      .gclk    (lane_clk)
    );

    // Left eye hop and right delay section
    if (k == 0) begin : g_first
      assign left  = left_in;
      assign right = right_in;
      assign open  = lead_open;
    end else begin : g_next
      always_ff @(posedge lane_clk) begin
        if (valid[k-1]) begin
          left <= g_lane[k-1].left;
          open <= g_lane[k-1].open[LANES-1:k];
        end
      end

      sde_delay #(
        .WIDTH (EYE),
        .DEPTH (9)
      ) u_section (
        .clk   (lane_clk),
        .shift (valid[k-1]),
        .din   (g_lane[k-1].right),
        .dout  (right)
      );
    end

    sde_lane u_lane (
      .clk      (lane_clk),
      .cl       (left[EYE-1 -: 9]),
      .sl       (left[EYE-10 -: 9]),
      .rho2l    (left[EYE-19 -: 17]),
      .rell     (left[0]),
      .open     (open[k]),
      .cr       (right[EYE-1 -: 9]),
      .sr       (right[EYE-10 -: 9]),
      .rho2r    (right[EYE-19 -: 17]),
      .relr     (right[0]),
      .reliable (reliable),
      .score    (score),
      .sum      (sum),
      .residual (residual)
    );
  end

  // SELECTOR
  for (genvar k = 0; k < LANES; k++) begin : g_select
    logic              found;
    logic [17:0]       score;
    logic [17:0]       sum;
    logic [2:0]        lane;
    logic signed [7:0] residual;
    logic [TAG-1:0]    tag;

    if (k == 0) begin : g_first
      sde_select #(
        .INDEX (0),
        .TAG   (TAG)
      ) u_select (
        .clk              (select_clk),
        .best_found_in    (1'b0),
        .best_score_in    (18'd0),
        .best_sum_in      (18'd0),
        .best_lane_in     (3'd0),
        .best_residual_in (8'sd0),
        .tag_in           (tag_delayed),
        .lane_reliable    (g_lane[0].reliable),
        .lane_score       (g_lane[0].score),
        .lane_sum         (g_lane[0].sum),
        .lane_residual    (g_lane[0].residual),
        .best_found       (found),
        .best_score       (score),
        .best_sum         (sum),
        .best_lane        (lane),
        .best_residual    (residual),
        .tag              (tag)
      );
    end else begin : g_next
      sde_select #(
        .INDEX (k),
        .TAG   (TAG)
      ) u_select (
        .clk              (select_clk),
        .best_found_in    (g_select[k-1].found),
        .best_score_in    (g_select[k-1].score),
        .best_sum_in      (g_select[k-1].sum),
        .best_lane_in     (g_select[k-1].lane),
        .best_residual_in (g_select[k-1].residual),
        .tag_in           (g_select[k-1].tag),
        .lane_reliable    (g_lane[k].reliable),
        .lane_score       (g_lane[k].score),
        .lane_sum         (g_lane[k].sum),
        .lane_residual    (g_lane[k].residual),
        .best_found       (found),
        .best_score       (score),
        .best_sum         (sum),
        .best_lane        (lane),
        .best_residual    (residual),
        .tag              (tag)
      );
    end
  end

  // CHECKS
  // The tags wait LANE_STAGES edges beside the lanes, so lane 0's reliable bit
  // must come out exactly that many edges after its inputs.
  logic [LANE_STAGES:1] reliable_expected;

  always_ff @(posedge clk) begin
    reliable_expected <= {reliable_expected[LANE_STAGES-1:1], lead_open[0] && left_in[0] && right_in[0]};
    if (rst_n && valid[LANE_STAGES])
      assert (g_lane[0].reliable == reliable_expected[LANE_STAGES])
        else $error("%m: lane depth differs from LANE_STAGES = %0d", LANE_STAGES);
  end

  // CONFIDENCE AND RESULT WORD
  sde_conf #(
    .TAG (TAG)
  ) u_conf (
    .clk      (select_clk),
    .found    (g_select[LANES-1].found),
    .score    (g_select[LANES-1].score),
    .sum      (g_select[LANES-1].sum),
    .lane     (g_select[LANES-1].lane),
    .residual (g_select[LANES-1].residual),
    .tag_in   (g_select[LANES-1].tag),
    .result   (out_data)
  );

endmodule
