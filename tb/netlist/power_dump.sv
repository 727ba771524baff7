// Dumps the nets of the netlist under test over one busy window of a bench run.
`timescale 1ns/1ps

module power_dump;

  // WINDOW
  string file;                 // +power_vcd
  int    after_results = -1;   // +power_results, results that have left the block
  int    after_access  = -1;   // +power_bist_run, back-to-back macro accesses
  int    window_cycles = 2500; // +power_cycles

  wire clk          = suhl_sde_tb.clk;
  wire result_taken = suhl_sde_tb.res_valid && suhl_sde_tb.res_ready;

  // In streaming a line-buffer macro sees at most three accesses in 16 cycles,
  // so a long run of back-to-back enables only happens in a March element.
  wire macro_access = suhl_sde_tb.dut.\u_linebuf.g_row[0].u_left.u_ram .ce_in;

  int  results      = 0;
  int  access_run   = 0;
  int  open_cycles  = 0;
  bit  dumping      = 1'b0;
  bit  done         = 1'b0;

  initial begin
    if (!$value$plusargs("power_vcd=%s", file)) begin
      $display("POWER WINDOW none: no +power_vcd");
    end else begin
      void'($value$plusargs("power_results=%d", after_results));
      void'($value$plusargs("power_bist_run=%d", after_access));
      void'($value$plusargs("power_cycles=%d", window_cycles));
      $dumpfile(file);
    end
  end

  // COUNTERS
  always @(posedge clk) begin
    if (result_taken)
      results <= results + 1;
    access_run <= (macro_access === 1'b1) ? access_run + 1 : 0;
  end

  // OPEN AND CLOSE
  always @(posedge clk) begin
    if (file != "" && !dumping && !done &&
        ((after_results >= 0 && results >= after_results) ||
         (after_access >= 0 && access_run >= after_access))) begin
      $dumpvars(1, suhl_sde_tb.dut);
      dumping = 1'b1;
      $display("POWER WINDOW from %0t", $time);
    end else if (dumping) begin
      open_cycles++;
      if (open_cycles == window_cycles) begin
        $dumpoff;
        $dumpflush;
        dumping = 1'b0;
        done    = 1'b1;
        $display("POWER WINDOW to %0t after %0d cycles", $time, open_cycles);
      end
    end
  end

  final
    if (file != "" && !done)
      $display("POWER WINDOW incomplete: %0d of %0d cycles", open_cycles, window_cycles);

endmodule
