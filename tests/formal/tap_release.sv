// Proof that the TAP reaches no shift state within three rising tck edges of the release of trst_n.
module tap_release (
  input logic        tck,
  input logic        trst_n,
  input logic        tms,
  input logic        tdi,
  input logic        bist_done_clk,
  input logic        bist_aborted,
  input logic [19:0] bist_fail
);

  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  logic tdo;
  logic bist_req;
  logic bist_checker;
  logic bist_done_tck;

  sde_tap dut (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .bist_req      (bist_req),
    .bist_checker  (bist_checker),
    .bist_done_clk (bist_done_clk),
    .bist_done_tck (bist_done_tck),
    .bist_aborted  (bist_aborted),
    .bist_fail     (bist_fail),
    .rev           (4'd0)
  );

  // START IN RESET
  // The first rising tck edge comes with trst_n low, which the asynchronous
  // reset makes a no-op, so no behaviour is lost.
  logic started = 1'b0;

  always_ff @(posedge tck)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!trst_n);

  // RISING EDGES SINCE THE RELEASE
  logic [1:0] rises;

  always_ff @(posedge tck or negedge trst_n)
    if (!trst_n)
      rises <= 2'd0;
    else if (rises != 2'd3)
      rises <= rises + 2'd1;

  // The first three lines make the last one inductive. Outside Shift-IR and
  // Shift-DR the tdo flop loads 0, so a late release of its reset gives the
  // value that the reset holds.
  always_comb begin
    if (rises == 2'd0)
      assert (dut.state == TEST_LOGIC_RESET);
    if (rises == 2'd1)
      assert (dut.state == TEST_LOGIC_RESET || dut.state == RUN_TEST_IDLE);
    if (rises == 2'd2)
      assert (dut.state == TEST_LOGIC_RESET || dut.state == RUN_TEST_IDLE || dut.state == SELECT_DR_SCAN);
    if (rises != 2'd3)
      assert (dut.state != SHIFT_IR && dut.state != SHIFT_DR);
  end

endmodule
