// Suhl-SDE phase-based stereo disparity engine, top level.
module suhl_sde #(
  parameter int LANES = 6
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,

  // PIXEL INPUT
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [15:0] pix_data,      // [7:0] left, [15:8] right
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic        pix_eof,

  // RESULTS
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,

  // REGISTERS
  input  logic        axil_clk_en,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // TEST ACCESS PORT
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

endmodule
