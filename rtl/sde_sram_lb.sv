// Line-buffer memory: one fakeram_256x128 with its BIST multiplexer, read register and checker.
module sde_sram_lb (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_own,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_value,
  input  logic         bist_checker,
  input  logic         bist_clear,
  output logic         bist_fail
);

  localparam logic [127:0] CHECKERBOARD = {64{2'b01}};

  // BIST MULTIPLEXER
  logic [127:0] bist_wdata;
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;

  assign bist_wdata = {128{bist_value}} ^ (bist_checker ? CHECKERBOARD ^ {128{bist_addr[0]}} : '0);

  assign ram_ce    = bist_own ? bist_ce    : ce;
  assign ram_we    = bist_own ? bist_we    : we;
  assign ram_addr  = bist_own ? bist_addr  : addr;
  assign ram_wdata = bist_own ? bist_wdata : wdata;

  fakeram_256x128 u_ram (
    .rd_out  (ram_rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    rdata <= ram_rdata;
  end

  // BIST CHECKER
  logic [1:0]   check_read;     // read issued one and two cycles ago
  logic [1:0]   check_value;
  logic [1:0]   check_odd;
  logic [127:0] expected;

  always_ff @(posedge clk) begin
    check_read  <= {check_read[0], bist_own & bist_ce & ~bist_we};
    check_value <= {check_value[0], bist_value};
    check_odd   <= {check_odd[0], bist_addr[0]};
  end

  assign expected = {128{check_value[1]}} ^ (bist_checker ? CHECKERBOARD ^ {128{check_odd[1]}} : '0);

  always_ff @(posedge clk) begin
    if (bist_clear)
      bist_fail <= 1'b0;
    else if (check_read[1] && rdata != expected)
      bist_fail <= 1'b1;
  end

endmodule
