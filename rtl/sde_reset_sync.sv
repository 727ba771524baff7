// Reset synchroniser with a scan bypass and a separate copy for the ports.
module sde_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic port_rst_n               // copy for the handshake ports
);

  logic meta;
  logic synced;
  logic held;
  logic port_held;

  // Plain flops, because the kit's scan flops have no asynchronous reset.
  // Both copies load from the settled second stage, never from the first, so
  // they always agree and the ports close and open with the logic behind them.
  always_ff @(posedge clk) begin
    meta      <= arst_n;
    synced    <= meta;
    held      <= synced;
    port_held <= synced;
  end

  // SCAN BYPASS
  // Written as AND-OR rather than ?:, so that synthesis adds no consensus
  // term, which would leave a path from arst_n that case analysis on
  // scan_mode cannot cut.
  assign rst_n      = (scan_mode & arst_n) | (~scan_mode & held);
  assign port_rst_n = (scan_mode & arst_n) | (~scan_mode & port_held);

endmodule
