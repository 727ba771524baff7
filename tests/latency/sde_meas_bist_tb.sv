`timescale 1ns/1ps

module sde_meas_bist_tb;

  import sde_tb_pkg::*;

  localparam logic [11:0] REG_CTRL   = 12'h000;
  localparam logic [11:0] REG_WIDTH  = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  TAP_CAPTURE_DR  = 4'h6;
  localparam logic [3:0]  TAP_UPDATE_DR   = 4'h5;
  localparam int          EDGES      = 1 << 20;
  localparam int          TCK_EDGES  = 1 << 16;

  // BIST ENGINE STATES
  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] HOLD  = 3'd1;
  localparam logic [2:0] DRAIN = 3'd2;
  localparam logic [2:0] RUN   = 3'd3;
  localparam logic [2:0] TAIL  = 3'd4;
  localparam logic [2:0] KEEP  = 3'd5;
  localparam logic [2:0] FLUSH = 3'd6;

  // CLOCKS
  // edge_n is the number of the latest rising clk edge. It moves before clk
  // rises, so every process woken by the edge reads the new number.
  real     period_ns = 0.680;
  logic    clk = 1'b0;
  logic    axil_clk_en = 1'b0;
  int      edge_n = 0;
  realtime edge_time = 0.0;

  initial
    forever begin
      #(period_ns / 2.0);
      edge_n++;
      edge_time = $realtime;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end

  always @(posedge clk)
    axil_clk_en <= ~axil_clk_en;

  // DEVICE UNDER TEST
  logic        rst_n;
  logic        reg_rst_n;
  logic        pix_valid;
  logic        pix_ready;
  logic [15:0] pix_data;
  logic        pix_sof;
  logic        pix_eol;
  logic        pix_eof;
  logic        res_valid;
  logic        res_ready;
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
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .pix_data     (pix_data),
    .pix_sof      (pix_sof),
    .pix_eol      (pix_eol),
    .pix_eof      (pix_eof),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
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
    .scan_in      (16'd0),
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

  // CLK SNAPSHOTS
  // Taken at the falling edge, so index k holds the state left by rising edge k.
  logic [2:0]  state_at [EDGES];
  logic        ready_at [EDGES];
  logic        done_at [EDGES];
  logic        aborted_at [EDGES];
  logic        own_at [EDGES];
  logic        ce_at [EDGES];
  logic        test_ce_at [EDGES];
  logic        macro_write_at [EDGES];  // the macro of row 0, left, wrote at this edge
  realtime     time_at [EDGES];
  logic        macro_write_next = 1'b0;

  always @(negedge clk) begin
    state_at[edge_n]       = dut.u_bist.state;
    ready_at[edge_n]       = pix_ready;
    done_at[edge_n]        = dut.bist_done_clk;
    aborted_at[edge_n]     = dut.bist_aborted;
    own_at[edge_n]         = dut.bist_own;
    ce_at[edge_n]          = dut.bist_ce;
    test_ce_at[edge_n]     = dut.u_linebuf.g_row[0].u_left.test_ce;
    macro_write_at[edge_n] = macro_write_next;
    time_at[edge_n]        = edge_time;
    macro_write_next       = dut.u_linebuf.g_row[0].u_left.ram_ce && dut.u_linebuf.g_row[0].u_left.ram_we
                             && dut.u_linebuf.g_row[0].u_left.test_own[0];
  end

  // TCK SNAPSHOTS
  // The TAP state and done_tck are taken at the falling tck edge, so the
  // values belong to the next rising edge.
  int          tck_n = 0;
  realtime     tck_time [TCK_EDGES];
  logic [3:0]  tap_state_before;
  logic [3:0]  tap_ir_before;
  logic        done_tck_before;
  logic [21:0] status_before;
  logic [1:0]  ctrl_next;
  bit          done_tck_at [TCK_EDGES];   // done_tck as a Capture-DR at this edge would see it
  int          capture_edge [$];          // Capture-DR of MBIST_STATUS
  logic        capture_done [$];
  int          update_edge [$];           // edges at which MBIST_CTRL took a new value
  int          update_clk [$];            // latest clk edge at or before it
  realtime     update_time [$];
  logic [1:0]  update_value [$];

  always @(negedge tck) begin
    tap_state_before = dut.u_tap.state;
    tap_ir_before    = dut.u_tap.ir;
    done_tck_before  = dut.u_tap.done_tck;
    status_before    = dut.u_tap.mbist_status;
    ctrl_next        = dut.u_tap.dr_shift[1:0];
  end

  always @(posedge tck) begin
    tck_n++;
    tck_time[tck_n]    = $realtime;
    done_tck_at[tck_n] = done_tck_before;
    if (tap_state_before == TAP_CAPTURE_DR && tap_ir_before == IR_MBIST_STATUS) begin
      capture_edge.push_back(tck_n);
      capture_done.push_back(status_before[0]);
    end
    if (tap_state_before == TAP_UPDATE_DR && tap_ir_before == IR_MBIST_CTRL) begin
      update_edge.push_back(tck_n);
      update_clk.push_back(edge_n);
      update_time.push_back($realtime);
      update_value.push_back(ctrl_next);
      if (edge_time == $realtime)
        $display("NOTE MBIST_CTRL update at tck edge %0d coincides with clk edge %0d", tck_n, edge_n);
    end
  end

  // PIXEL SOURCE
  // One frame of WIDTH 240 and FRAME_ROWS rows, offered back to back.
  localparam int WIDTH_WORDS  = 240;
  localparam int ROW_PIXELS   = 16 * WIDTH_WORDS;
  localparam int FRAME_ROWS   = 16;
  localparam int FRAME_PIXELS = ROW_PIXELS * FRAME_ROWS;

  bit   source_on = 1'b0;
  int   source_count = 0;
  logic ready_seen = 1'b0;

  always @(negedge clk)
    ready_seen = pix_ready;

  always @(posedge clk) begin
    if (pix_valid && ready_seen)
      source_count++;
    if (source_on && source_count < FRAME_PIXELS) begin
      pix_valid <= 1'b1;
      pix_data  <= 16'(source_count * 7 + 3);
      pix_sof   <= source_count == 0;
      pix_eol   <= source_count % ROW_PIXELS == ROW_PIXELS - 1;
      pix_eof   <= source_count == FRAME_PIXELS - 1;
    end else begin
      pix_valid <= 1'b0;
    end
  end

  int results_taken = 0;

  always @(negedge clk)
    if (res_valid && res_ready)
      results_taken++;

  // DRIVERS
  task automatic wait_edge(input int target);
    while (edge_n < target)
      @(posedge clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    axil_result_t result;

    axil.transfer(1'b1, 1'b0, address, value, 4'hF, TOGETHER, 1'b0, result);
    if (result.problem != "")
      $display("ERROR write %h: %s", address, result.problem);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    axil_result_t result;

    axil.transfer(1'b0, 1'b1, address, '0, 4'h0, TOGETHER, 1'b0, result);
    if (result.problem != "")
      $display("ERROR read %h: %s", address, result.problem);
    value = result.data;
  endtask

  task automatic bist_control(input logic [1:0] value);
    logic [3:0]  captured;
    logic [63:0] data_out;

    tap.ir_scan(IR_MBIST_CTRL, captured);
    tap.dr_scan(2, 64'(value), data_out);
  endtask

  task automatic bist_status(output logic [21:0] value);
    logic [3:0]  captured;
    logic [63:0] data_out;

    tap.ir_scan(IR_MBIST_STATUS, captured);
    tap.dr_scan(22, 64'd0, data_out);
    value = data_out[21:0];
  endtask

  // Restarts tck so that its first rising edge comes 10 ns plus shift after a clk edge.
  task automatic phase_tck(input real shift);
    tap.stop_clock();
    @(posedge clk);
    #(shift);
    tap.start_clock();
  endtask

  // Capture-DR of MBIST_STATUS every fourth tck edge until one reads DONE,
  // and one more after it. Ends in Run-Test/Idle.
  task automatic poll_done();
    logic [3:0] captured;
    int extra;

    tap.ir_scan(IR_MBIST_STATUS, captured);
    tap.move(1'b1);
    tap.move(1'b0);
    extra = 0;
    forever begin
      tap.move(1'b1);
      #1;
      if (capture_done.size() > 0 && capture_done[capture_done.size() - 1] === 1'b1)
        extra++;
      if (extra == 2)
        break;
      tap.move(1'b1);
      tap.move(1'b1);
      tap.move(1'b0);
    end
    tap.move(1'b1);
    tap.move(1'b0);
  endtask

  function automatic int first_state(input int from, input logic [2:0] value);
    for (int e = from; e < from + 6000; e++)
      if (state_at[e] === value)
        return e;
    return -1;
  endfunction

  function automatic int first_rise(ref logic level [EDGES], input int from);
    for (int e = from; e < from + 6000; e++)
      if (level[e] === 1'b1 && level[e - 1] !== 1'b1)
        return e;
    return -1;
  endfunction

  // first tck edge later than the time
  function automatic int tck_after(input realtime moment);
    for (int n = 1; n <= tck_n; n++)
      if (tck_time[n] > moment)
        return n;
    return -1;
  endfunction

  task automatic wait_quiet();
    logic [31:0] value;

    do begin
      wait_edge(edge_n + 200);
      reg_read(REG_STATUS, value);
    end while (value[0] !== 1'b0 || dut.u_bist.state != IDLE);
    reg_write(REG_STATUS, 32'h700);
  endtask

  int shift_ps = -1;

  initial
    void'($value$plusargs("shift_ps=%d", shift_ps));

  // TRIALS
  // mode 0 runs to DONE, 1 drops REQ in the drain, 2 in the March.
  task automatic bist_trial(input bit streaming, input int mode, input int index);
    int          request_pixels;
    int          t0;
    int          t0_tck;
    int          updates;
    int          hold_at;
    int          drain_at;
    int          run_at;
    int          own_at_edge;
    int          ce_at_edge;
    int          test_ce_edge;
    int          write_at;
    int          done_edge;
    int          low_from;
    int          done_tck_n;
    int          capture_one;
    int          captures;
    int          abort_t0;
    int          flush_at;
    logic [21:0] status;
    logic [63:0] scan_out_bits;
    int          results_before;
    string       text;

    wait_quiet();
    if (shift_ps >= 0)
      phase_tck(shift_ps / 1000.0);
    else
      phase_tck(0.011 + 0.068 * (index % 10) + 0.034 * (index / 10));
    if (streaming) begin
      request_pixels = 2 * ROW_PIXELS + 2113 * index + 97;
      source_count = 0;
      source_on = 1'b1;
      wait (source_count >= request_pixels);
    end

    results_before = results_taken;
    updates = update_edge.size();
    captures = capture_edge.size();
    bist_control(2'b01);
    wait (update_edge.size() > updates);
    t0 = update_clk[updates];
    t0_tck = update_edge[updates];

    // The drain lasts 256 clk cycles, less than one scan with its IR
    // part, so the abort in the drain shifts the DR alone.
    if (mode == 1) begin
      repeat ((index / 2) % 2)
        tap.move(1'b0);
      tap.dr_scan(2, 64'd0, scan_out_bits);
    end else if (mode == 2) begin
      wait_edge(t0 + 600 + 150 * ((index / 2) % 10));
      bist_control(2'b00);
    end else if (mode == 3) begin
      begin
        realtime done_time;
        real     offsets [6] = '{0.0, 0.001, 0.005, 0.1, 0.34, 7.5};

        wait_edge(t0 + 2700);
        tap.stop_clock();
        done_time = edge_time + (t0 + 2827 - edge_n) * period_ns;
        #(done_time + offsets[index % 6] - 10.0 - $realtime);
        tap.start_clock();
        repeat (8)
          tap.move(1'b0);
        $display("      tck restarted with its first rising edge %.3f ns after the expected DONE edge", offsets[index % 6]);
      end
      bist_status(status);
    end else begin
      poll_done();
      bist_status(status);
    end
    if (mode == 1 || mode == 2) begin
      wait (dut.bist_done_clk === 1'b1);
      wait_edge(edge_n + 4);
      bist_status(status);
    end

    // analysis
    wait_edge(edge_n + 4);
    hold_at      = first_state(t0, HOLD);
    drain_at     = first_state(t0, DRAIN);
    run_at       = first_state(t0, RUN);
    own_at_edge  = first_rise(own_at, t0);
    ce_at_edge   = first_rise(ce_at, t0);
    test_ce_edge = first_rise(test_ce_at, t0);
    write_at     = first_rise(macro_write_at, t0);
    done_edge    = first_rise(done_at, t0);
    low_from     = -1;
    for (int e = t0; e < t0 + 300 && (mode == 0 || mode == 3 || e < update_clk[updates + 1]); e++)
      if (ready_at[e] === 1'b1)
        low_from = e + 1;
    text = $sformatf("%s %s phase %4.0f ps req@px %0d: ", streaming ? "stream" : "idle  ",
                     mode == 0 ? "run  " : mode == 1 ? "drain" : mode == 2 ? "march" : "donep",
                     (update_time[updates] - time_at[t0]) * 1000.0, streaming ? request_pixels : 0);
    if (streaming)
      text = {text, $sformatf("%0d results before T0, ", results_before)};
    text = {text, $sformatf("pix_ready low after T0+%0d, HOLD at T0+%0d for %0d, DRAIN at T0+%0d",
                            low_from - t0, hold_at - t0, drain_at - hold_at, drain_at - t0)};
    if (mode == 0 || mode == 3) begin
      done_tck_n = -1;
      for (int n = tck_after(time_at[done_edge]); n <= tck_n; n++)
        if (done_tck_at[n] && done_tck_n < 0)
          done_tck_n = n;
      capture_one = -1;
      for (int i = captures; i < capture_edge.size(); i++)
        if (capture_done[i] === 1'b1 && capture_one < 0)
          capture_one = capture_edge[i];
      text = {text, $sformatf(", RUN at T0+%0d (own T0+%0d, bist_ce T0+%0d, wrapper test_ce T0+%0d, macro write T0+%0d), DONE clk at T0+%0d, done_tck first seen by a capture at tck edge %0d after DONE, first polled capture with DONE at tck %0d after DONE",
                              run_at - t0, own_at_edge - t0, ce_at_edge - t0, test_ce_edge - t0, write_at - t0,
                              done_edge - t0, done_tck_n - tck_after(time_at[done_edge]) + 1,
                              capture_one - tck_after(time_at[done_edge]) + 1)};
      text = {text, $sformatf(", MBIST_STATUS %06h, TAIL at T0+%0d, first capture with DONE possible at tck T0+%0d",
                              status, first_state(t0, TAIL) - t0, done_tck_n - t0_tck)};
      if (mode == 3)
        text = {text, $sformatf(", last tck edge at or before DONE %.3f ns before it, next %.3f ns after",
                                time_at[done_edge] - tck_time[tck_after(time_at[done_edge]) - 1],
                                tck_time[tck_after(time_at[done_edge])] - time_at[done_edge])};
      for (int i = captures; i < capture_edge.size(); i++)
        if (capture_done[i] === 1'b1 && capture_edge[i] < done_tck_n)
          text = {text, " ERROR capture read DONE early"};
        else if (capture_done[i] !== 1'b1 && capture_edge[i] >= done_tck_n)
          text = {text, " ERROR capture missed DONE"};
    end else begin
      abort_t0 = update_clk[updates + 1];
      flush_at = first_state(abort_t0, FLUSH);
      text = {text, $sformatf(", abort in state %0d at T0+%0d (phase %4.0f ps): FLUSH at T0a+%0d, DONE clk at T0a+%0d with ABORTED %b, MBIST_STATUS %06h",
                              state_at[abort_t0], abort_t0 - t0, (update_time[updates + 1] - time_at[abort_t0]) * 1000.0,
                              flush_at - abort_t0, done_edge - abort_t0, aborted_at[done_edge], status)};
    end
    $display("TRIAL %s", text);

    if (mode == 0 || mode == 3)
      bist_control(2'b00);
    wait_edge(edge_n + 20);
    begin
      logic [31:0] value;

      reg_read(REG_STATUS, value);
      $display("      STATUS after REQ 0: %08h (LOST %b, BIST %b), results during the run %0d",
               value, value[10], value[1], results_taken - results_before);
    end
    source_on = 1'b0;
    if (streaming)
      reg_write(REG_CTRL, 32'h3);
    reg_write(REG_CTRL, 32'h1);
  endtask

  // WATCHDOG
  int max_edges = 2_000_000;

  initial
    void'($value$plusargs("max_edges=%d", max_edges));

  always @(posedge clk) begin
    if (edge_n % 50000 == 0)
      $display("edge %0d", edge_n);
    if (edge_n >= max_edges) begin
      $display("WATCHDOG at edge %0d", edge_n);
      $finish;
    end
  end

  // SEQUENCE
  string experiment;
  int    trials = 10;

  initial begin
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    pix_valid = 1'b0;
    pix_data  = '0;
    pix_sof   = 1'b0;
    pix_eol   = 1'b0;
    pix_eof   = 1'b0;
    res_ready = 1'b1;
    if (!$value$plusargs("exp=%s", experiment))
      experiment = "idle";
    void'($value$plusargs("trials=%d", trials));

    tap.start_clock();
    fork
      tap.pulse_trst(40.0);
      begin
        wait_edge(12);
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;
      end
    join
    wait_edge(edge_n + 10);
    reg_write(REG_WIDTH, WIDTH_WORDS);
    reg_write(REG_CTRL, 32'h1);
    wait_edge(edge_n + 10);

    for (int i = 0; i < trials; i++)
      case (experiment)
        "idle":         bist_trial(1'b0, 0, i);
        "stream":       bist_trial(1'b1, 0, i);
        "abort":        bist_trial(1'b0, 1 + i % 2, i);
        "abort_stream": bist_trial(1'b1, 1 + i % 2, i);
        "done_phase":   bist_trial(1'b0, 3, i);
        default:        ;
      endcase
    $display("DONE %s at edge %0d", experiment, edge_n);
    $finish;
  end

endmodule
