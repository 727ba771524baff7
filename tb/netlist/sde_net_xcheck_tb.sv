`timescale 1ns/1ps

module sde_net_xcheck_tb;

  import sde_tb_pkg::*;
  import sde_tb_rev_pkg::*;

  localparam int          IDLE_CYCLES = 400;
  localparam logic [31:0] IDCODE      = {REVISION, 28'h5DE_0001};
  localparam logic [31:0] ID_VALUE    = {20'h5DE00, REVISION, 8'h00};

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
  logic        axil_awvalid;
  logic        axil_awready;
  logic [11:0] axil_awaddr;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [11:0] axil_araddr;
  logic        axil_rvalid;
  logic        axil_rready;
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
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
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

  sde_tb_axil axil (
    .clk     (clk),
    .clk_en  (axil_clk_en),
    .awvalid (axil_awvalid),
    .awready (axil_awready),
    .awaddr  (axil_awaddr),
    .wvalid  (axil_wvalid),
    .wready  (axil_wready),
    .wdata   (axil_wdata),
    .wstrb   (axil_wstrb),
    .bvalid  (axil_bvalid),
    .bready  (axil_bready),
    .bresp   (axil_bresp),
    .arvalid (axil_arvalid),
    .arready (axil_arready),
    .araddr  (axil_araddr),
    .rvalid  (axil_rvalid),
    .rready  (axil_rready),
    .rdata   (axil_rdata),
    .rresp   (axil_rresp)
  );

  sde_tb_tap tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // PORT MONITOR
  // Every control output, tdo among them, is sampled in mid-cycle from the
  // release of rst_n and reg_rst_n on.
  bit    watching = 1'b0;
  string phase = "reset";
  int    unknown_samples = 0;
  int    watched_cycles = 0;
  int    port_samples [string];
  time   port_first [string];
  string port_phase [string];
  string port_order [$];

  task automatic watch(input string port, input logic value);
    if (!$isunknown(value))
      return;
    unknown_samples++;
    if (!port_samples.exists(port)) begin
      port_samples[port] = 0;
      port_first[port] = $time;
      port_phase[port] = phase;
      port_order.push_back(port);
      if (port_order.size() == 1)
        $display("[%0t ps] first unknown output: %s is %b (%s)", $time, port, value, phase);
    end
    port_samples[port]++;
  endtask

  always @(negedge clk)
    if (watching) begin
      watched_cycles++;
      watch("pix_ready", pix_ready);
      watch("res_valid", res_valid);
      watch("axil_awready", axil_awready);
      watch("axil_wready", axil_wready);
      watch("axil_bvalid", axil_bvalid);
      watch("axil_arready", axil_arready);
      watch("axil_rvalid", axil_rvalid);
      for (int chain = 0; chain < 16; chain++)
        watch($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      watch("tdo", tdo);
    end

  task automatic enter(input string name);
    phase = name;
    $display("[%0t ps] %s", $time, name);
  endtask

  // SEQUENCE
  // From X with clk running and tck stopped. trst_n is low from the start, as
  // in mission mode, while rst_n and reg_rst_n are released on a register
  // edge. tck stays stopped through the release of trst_n and a second pulse,
  // then runs for one AXI read and one IDCODE scan, and stops again before a
  // last pulse and idle cycles.
  initial begin
    axil_result_t result;
    logic [3:0]  captured;
    logic [63:0] idcode;

    $display("four-state run from X, clk %0.3f ns", period_ns);
    repeat (16)
      @(posedge clk);
    @(posedge clk iff axil_clk_en);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    watching = 1'b1;
    enter("trst_n low, tck stopped");
    repeat (IDLE_CYCLES)
      @(posedge clk);

    enter("trst_n released, tck stopped");
    tap.pulse_trst(0.0);
    repeat (IDLE_CYCLES)
      @(posedge clk);

    enter("trst_n pulsed, tck stopped");
    tap.pulse_trst(40.0);
    repeat (IDLE_CYCLES)
      @(posedge clk);

    enter("tck running");
    tap.start_clock();
    axil.transfer(1'b0, 1'b1, 12'h014, 32'h0, 4'h0, TOGETHER, 1'b0, result);
    $display("ID reads %h (expected %h)", result.data, ID_VALUE);
    tap.ir_scan(4'b0001, captured);
    tap.dr_scan(32, 64'h0, idcode);
    $display("IR captures %b, IDCODE reads %h (expected %h)", captured, idcode[31:0], IDCODE);
    repeat (IDLE_CYCLES)
      @(posedge clk);

    enter("tck stopped, trst_n pulsed");
    tap.stop_clock();
    tap.pulse_trst(40.0);
    repeat (IDLE_CYCLES)
      @(posedge clk);

    $display("%0d clk cycles watched", watched_cycles);
    foreach (port_order[i])
      $display("unknown %s: %0d of %0d samples, first at %0t ps (%s)", port_order[i], port_samples[port_order[i]],
               watched_cycles, port_first[port_order[i]], port_phase[port_order[i]]);
    if (unknown_samples == 0)
      $display("X-CHECK PASS: no unknown control output after reset");
    else
      $display("X-CHECK FAIL: %0d ports unknown after reset, first %s at %0t ps", port_order.size(), port_order[0],
               port_first[port_order[0]]);
    if (unknown_samples > 0)
      $error("unknown control outputs after reset");
    $finish;
  end

endmodule
