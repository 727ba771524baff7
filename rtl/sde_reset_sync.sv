// Two-flop reset synchroniser with a scan bypass.
module sde_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic port_rst_n               // copy for the handshake ports
);

  logic meta;
  logic held;
  logic port_held;

  // Plain flops, because the kit's scan flops have no asynchronous reset.
  // Assertion and release both take two or three clk edges.
  // The port copy samples the same first stage, so both outputs move together,
  // and it keeps the reset tree of the whole domain off the output ports.
  always_ff @(posedge clk) begin
    meta      <= arst_n;
    held      <= meta;
    port_held <= meta;
  end

  // SCAN BYPASS
  assign rst_n      = scan_mode ? arst_n : held;
  assign port_rst_n = scan_mode ? arst_n : port_held;

endmodule
