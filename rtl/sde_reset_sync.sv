// Reset synchroniser with a scan bypass and separate copies for the ports.
module sde_reset_sync #(
  parameter int PORTS = 1
) (
  input  logic             clk,
  input  logic             arst_n,
  input  logic             scan_mode,
  output logic             rst_n,
  output logic [PORTS-1:0] port_rst_n   // one copy for each group of handshake ports
);

  logic             meta;
  logic             synced;
  logic             held;
  logic [PORTS-1:0] port_held;

  // Plain flops, because the kit's scan flops have no asynchronous reset.
  // Every copy loads from the settled second stage, never from the first, so
  // they always agree and the ports close and open with the logic behind them.
  always_ff @(posedge clk) begin
    meta      <= arst_n;
    synced    <= meta;
    held      <= synced;
    port_held <= {PORTS{synced}};
  end

  // SCAN BYPASS
  // The multiplexers are kit cells. Synthesis maps a written one, ?: or
  // AND-OR alike, to a gate with the consensus term arst_n & held, which case
  // analysis on scan_mode cannot cut, so arst_n would reach the whole domain.
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_mode_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (arst_n),
    .B1 (scan_mode_n),
    .B2 (held),
    .Y  (rst_n)
  );

  // A port copy takes the pin through the bypassed rst_n and has an inverter
  // of its own, so it ties to no net of the synchroniser but its D input and
  // can be placed next to its port.
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic port_mode_n;

    INVx1_ASAP7_75t_R u_mode_inv (
      .A (scan_mode),
      .Y (port_mode_n)
    );

    AO22x1_ASAP7_75t_R u_bypass (
      .A1 (scan_mode),
      .A2 (rst_n),
      .B1 (port_mode_n),
      .B2 (port_held[port]),
      .Y  (port_rst_n[port])
    );
  end

endmodule
