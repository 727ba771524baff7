// Output FIFO memory: one fakeram_256x64 with its BIST multiplexer, read register and checker.
module sde_sram_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata,
  input  logic         bist_own,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_value,
  input  logic         bist_checker,
  input  logic         bist_clear,
  output logic         bist_fail
);

  localparam int GROUPS = 2;            // groups of 32 data bits

  // BIST PORT REGISTERS
  // The engine's bus spans the whole strip, so each wrapper registers its own
  // copy next to the macro, and BIST operations reach the macro a cycle late.
  // The pattern is two values, one for the even data bits and one for the
  // odd ones. They and the select are registered once per group of data bits
  // to keep their fanout small.
  logic [GROUPS-1:0] test_own;
  logic              test_ce;
  logic              test_we;
  logic [7:0]        test_addr;
  logic [GROUPS-1:0] test_even;
  logic [GROUPS-1:0] test_odd;
  logic              test_clear;

  always_ff @(posedge clk) begin
    test_own   <= {GROUPS{bist_own}};
    test_ce    <= bist_ce;
    test_we    <= bist_we;
    test_addr  <= bist_addr;
    test_even  <= {GROUPS{bist_value ^ (bist_checker & ~bist_addr[0])}};
    test_odd   <= {GROUPS{bist_value ^ (bist_checker & bist_addr[0])}};
    test_clear <= bist_clear;
  end

  // BIST MULTIPLEXER
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [63:0]  ram_wdata;
  logic [63:0]  ram_rdata;

  assign ram_ce   = test_own[0] ? test_ce   : ce;
  assign ram_we   = test_own[0] ? test_we   : we;
  assign ram_addr = test_own[0] ? test_addr : addr;

  always_comb begin
    for (int group = 0; group < GROUPS; group++)
      ram_wdata[group*32 +: 32] = test_own[group] ? {16{test_odd[group], test_even[group]}} : wdata[group*32 +: 32];
  end

  // MACRO CLOCK GATE
  // The macro sees only the edges at which it is accessed. The gate's enable is
  // the access itself, which the macro samples on the same edge.
  logic ram_clk;

  sde_icg u_macro_icg (
    .clk     (clk),
    .en      (ram_ce | ~rst_n),
    .test_en (scan_en),
    .gclk    (ram_clk)
  );

  fakeram_256x64 u_ram (
    .rd_out  (ram_rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (ram_clk),
    .ce_in   (ram_ce)
  );

  // READ REGISTER
  // Loads only in the cycle after a read, through its own gate.
  logic read_done;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_done <= ram_ce & ~ram_we;
  end

  sde_icg u_read_icg (
    .clk     (clk),
    .en      (read_done | ~rst_n),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= ram_rdata;
  end

  // BIST CHECKER
  // The compare is split at a register: each group is compared and reduced in
  // one cycle, and the fail bit takes the OR of the groups in the next.
  logic [2:0]        check_read;      // read issued one, two and three cycles ago
  logic              check_even;
  logic              check_odd;
  logic [GROUPS-1:0] expect_even;
  logic [GROUPS-1:0] expect_odd;
  logic [GROUPS-1:0] mismatch;

  always_ff @(posedge clk) begin
    check_read  <= {check_read[1:0], test_own[0] & test_ce & ~test_we};
    check_even  <= test_even[0];
    check_odd   <= test_odd[0];
    expect_even <= {GROUPS{check_even}};
    expect_odd  <= {GROUPS{check_odd}};
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++)
      mismatch[group] <= |(rdata[group*32 +: 32] ^ {16{expect_odd[group], expect_even[group]}});
  end

  always_ff @(posedge clk) begin
    if (test_clear)
      bist_fail <= 1'b0;
    else if (check_read[2] && mismatch != '0)
      bist_fail <= 1'b1;
  end

endmodule
