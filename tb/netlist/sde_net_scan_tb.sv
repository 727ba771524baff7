`timescale 1ns/1ps

module sde_net_scan_tb;

  localparam int  CHAINS    = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int  MARGIN    = 64;         // shift cycles beyond two longest chains

  // CLOCKS
  // The tester gives clk and tck the same 10 ns waveform in shift.
  logic clk = 1'b0;
  logic tck;

  always #(PERIOD_NS / 2.0) clk = ~clk;
  assign tck = clk;

  // DEVICE UNDER TEST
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
  logic        tdo;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Shift mode: resets held inactive, so neither the reset bypass nor the
  // TAP's asynchronous flops disturb the chains.
  suhl_sde dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .reg_rst_n    (1'b1),
    .pix_valid    (1'b0),
    .pix_ready    (pix_ready),
    .pix_data     (16'h0),
    .pix_sof      (1'b0),
    .pix_eol      (1'b0),
    .pix_eof      (1'b0),
    .res_valid    (res_valid),
    .res_ready    (1'b0),
    .res_data     (res_data),
    .axil_clk_en  (1'b0),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_awaddr  (12'h0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_wdata   (32'h0),
    .axil_wstrb   (4'h0),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b0),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_araddr  (12'h0),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b0),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .tck          (tck),
    .trst_n       (1'b1),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (tdo),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CHAINS
  // Each chain's element count, and the shift cycles from scan_in to
  // scan_out, which a falling-edge element behind a lockup latch makes one
  // more than the count.
  int length [CHAINS];
  int delay [CHAINS];
  int longest = 0;
  bit ready = 1'b1;

  initial
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1 ||
          !$value$plusargs($sformatf("chain_cycles_%0d=%%d", chain), delay[chain]) || delay[chain] < 1) begin
        $display("ERROR no length or shift cycles for chain %0d", chain);
        ready = 1'b0;
      end
      longest = delay[chain] > longest ? delay[chain] : longest;
    end

  // STREAMS
  // One xorshift per chain, seeded apart, so no two chains carry the same bits.
  function automatic bit next_bit(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  int unsigned state [CHAINS];
  bit          sent [CHAINS][$];
  logic        seen [CHAINS][$];
  int          errors [CHAINS];
  int          first_error [CHAINS];
  int          checked [CHAINS];

  // SHIFT
  // A bit driven just after a falling edge shows at scan_out after the
  // chain's shift cycles, inverted once for every element, because each scan
  // flop has only QN and lockup latches pass their bit through. It is driven
  // 1 ns late so that a falling-edge element at the head sees no race.
  int cycles;
  int failed = 0;

  initial begin
    #1;
    if (!ready) begin
      $error("chain lengths missing");
      $finish;
    end
    cycles = 2 * longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
      errors[chain] = 0;
      first_error[chain] = -1;
      checked[chain] = 0;
    end
    $display("shifting %0d cycles at %0.1f ns, longest chain %0d cycles", cycles, PERIOD_NS, longest);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        if (cycle >= delay[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - delay[chain]] ^ length[chain][0])) begin
            if (errors[chain] == 0)
              first_error[chain] = cycle;
            errors[chain]++;
          end
        end
        sent[chain].push_back(next_bit(state[chain]));
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = sent[chain][cycle];
    end

    // REPORT
    $display("chain  length  delay  shifted  checked  errors  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %5d  %7d  %7d  %6d  %s", chain, length[chain], delay[chain], cycles, checked[chain],
               errors[chain],
               errors[chain] == 0 ? "pass" : "FAIL");
      if (errors[chain] > 0) begin
        failed++;
        $display("       first mismatch at cycle %0d, scan_out %b; %s", first_error[chain],
                 seen[chain][first_error[chain]], apparent_length(chain));
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d of %0d chains shift", CHAINS, CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains do not shift", failed, CHAINS);
      $error("%0d chains failed", failed);
    end
    $finish;
  end

  // Delay and polarity under which the chain's output does match its input,
  // searched near the expected delay, to tell a short or long chain from a
  // broken one.
  function automatic string apparent_length(input int chain);
    for (int shift = delay[chain] - 16; shift <= delay[chain] + 16; shift++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit agrees = shift >= 1;
        for (int cycle = delay[chain] + 16; agrees && cycle < cycles; cycle++)
          if (seen[chain][cycle] !== (sent[chain][cycle - shift] ^ polarity[0]))
            agrees = 1'b0;
        if (agrees)
          return $sformatf("output follows the input after %0d cycles, %s", shift,
                           polarity ? "inverted" : "not inverted");
      end
    end
    return "output follows the input under no delay within 16 cycles of the expected one";
  endfunction

endmodule
