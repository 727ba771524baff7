// Two-flop reset synchroniser with a scan bypass.
module sde_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic meta;
  logic held;

  // Plain flops, because the kit's scan flops have no asynchronous reset.
  // Assertion and release both take two or three clk edges.
  always_ff @(posedge clk) begin
    meta <= arst_n;
    held <= meta;
  end

  // SCAN BYPASS
  assign rst_n = scan_mode ? arst_n : held;

endmodule
