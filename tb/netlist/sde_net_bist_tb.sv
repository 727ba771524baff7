`timescale 1ns/1ps

module sde_net_bist_tb;

  import sde_tb_pkg::*;

  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int         BIST_CYCLES     = 256 + 2560;
  localparam int         POLLS           = 20;

  // CLOCKS
  real  period_ns = 0.680;
  logic clk = 1'b0;
  logic axil_clk_en = 1'b0;

  always #(period_ns / 2.0) clk = ~clk;

  always @(posedge clk)
    axil_clk_en <= ~axil_clk_en;

  // DEVICE UNDER TEST
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        pix_ready;
  logic        res_valid;
  logic [31:0] res_data;
  logic        axil_awready;
  logic        axil_wready;
  logic        axil_bvalid;
  logic [1:0]  axil_bresp;
  logic        axil_arready;
  logic        axil_rvalid;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic [15:0] scan_out;

  suhl_sde dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .pix_valid    (1'b0),
    .pix_ready    (pix_ready),
    .pix_data     (16'h0),
    .pix_sof      (1'b0),
    .pix_eol      (1'b0),
    .pix_eof      (1'b0),
    .res_valid    (res_valid),
    .res_ready    (1'b1),
    .res_data     (res_data),
    .axil_clk_en  (axil_clk_en),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_awaddr  (12'h0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_wdata   (32'h0),
    .axil_wstrb   (4'h0),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b1),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_araddr  (12'h0),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b1),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'h0),
    .scan_out     (scan_out)
  );

  sde_tb_tap tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(input string what);
    errors++;
    $display("[%0t ps] ERROR %s", $time, what);
  endfunction

  // TAP ACCESS
  task automatic tap_ir(input logic [3:0] instruction);
    logic [3:0] captured;

    tap.ir_scan(instruction, captured);
    if (captured !== 4'b0101)
      fail($sformatf("IR captured %b, expected 0101", captured));
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap.dr_scan(length, data_in, data_out);
    if (tap.unknown_tdo)
      fail("tdo was unknown during a DR shift");
    tap.unknown_tdo = 1'b0;
  endtask

  task automatic bist_control(input bit checkerboard, input bit request);
    logic [63:0] ignored;

    tap_ir(IR_MBIST_CTRL);
    tap_dr(2, {62'b0, checkerboard, request}, ignored);
  endtask

  task automatic bist_status(output logic [21:0] status);
    logic [63:0] value;

    tap_ir(IR_MBIST_STATUS);
    tap_dr(22, 64'h0, value);
    status = value[21:0];
  endtask

  // FAIL bit i: left line buffer 0 to 7, right 8 to 15, FIFO 16 to 19.
  function automatic string macro_name(input int index);
    if (index < 8)
      return $sformatf("u_linebuf.g_row[%0d].u_left", index);
    if (index < 16)
      return $sformatf("u_linebuf.g_row[%0d].u_right", index - 8);
    return $sformatf("u_outfifo.g_bank[%0d].u_sram", index - 16);
  endfunction

  // ONE RUN
  task automatic bist_run(input bit checkerboard);
    string background = checkerboard ? "checkerboard" : "solid";
    logic [21:0] status;
    int polls = 0;

    bist_control(checkerboard, 1'b1);
    repeat (BIST_CYCLES)
      @(posedge clk);
    do begin
      bist_status(status);
      polls++;
    end while (status[0] !== 1'b1 && polls < POLLS);

    $display("%s: DONE %b ABORTED %b FAIL %05h after %0d polls", background, status[0], status[1],
             status[21:2], polls);
    if (status[0] !== 1'b1)
      fail($sformatf("%s: DONE not set after %0d polls", background, polls));
    if (status[1] !== 1'b0)
      fail($sformatf("%s: ABORTED is %b", background, status[1]));
    for (int index = 0; index < 20; index++) begin
      $display("  macro %2d  %s  %s", index, status[2 + index] === 1'b0 ? "pass" : "FAIL", macro_name(index));
      if (status[2 + index] !== 1'b0)
        fail($sformatf("%s: macro %0d %s fails", background, index, macro_name(index)));
    end

    bist_control(checkerboard, 1'b0);
    repeat (20)
      @(posedge clk);
  endtask

  // SEQUENCE
  // All three resets with the clocks running, released on a register edge,
  // then both backgrounds.
  initial begin
    $display("BIST over the TAP, clk %0.3f ns", period_ns);
    tap.start_clock();
    tap.pulse_trst(40.0);
    repeat (16)
      @(posedge clk);
    @(posedge clk iff axil_clk_en);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (16)
      @(posedge clk);

    bist_run(1'b0);
    bist_run(1'b1);

    if (errors == 0) begin
      $display("BIST PASS: 20 macros pass both backgrounds");
    end else begin
      $display("BIST FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

  // A run that hangs ends here rather than at the make time-out.
  initial begin
    #(200_000.0);
    $display("BIST FAIL: time-out at %0t ps", $time);
    $error("time-out");
    $finish;
  end

endmodule
