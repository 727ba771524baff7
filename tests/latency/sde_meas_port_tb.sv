`timescale 1ns/1ps

module sde_meas_port_tb;

  import sde_tb_pkg::*;

  localparam logic [11:0] REG_CTRL   = 12'h000;
  localparam logic [11:0] REG_WIDTH  = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam int          EDGES      = 1 << 18;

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

  // SNAPSHOTS
  // Taken at the falling edge, so index k holds the state left by rising edge k.
  logic [31:0] status_at [EDGES];
  logic        ready_at [EDGES];
  logic        enable_at [EDGES];
  logic        res_valid_at [EDGES];
  logic        port_res_at [EDGES];
  logic        core_at [EDGES];
  logic        reg_sync_at [EDGES];
  logic [2:0]  reg_ready_at [EDGES];     // {arready, wready, awready}
  bit          reg_edge [EDGES];         // reg_clk rose at this clk edge
  int          read_edge [$];            // reg edges that accepted a read
  logic [31:0] read_value [$];
  int          taken [$];                // clk edges that transferred a pixel
  logic        ar_take_before = 1'b0;
  logic        take_before = 1'b0;

  always @(posedge dut.reg_clk)
    reg_edge[edge_n] = 1'b1;

  always @(negedge clk) begin
    status_at[edge_n]    = dut.status;
    ready_at[edge_n]     = pix_ready;
    enable_at[edge_n]    = dut.cfg_enable;
    res_valid_at[edge_n] = res_valid;
    port_res_at[edge_n]  = dut.port_rst_n[1];
    core_at[edge_n]      = dut.core_rst_n;
    reg_sync_at[edge_n]  = dut.reg_rst_n_sync;
    reg_ready_at[edge_n] = {axil_arready, axil_wready, axil_awready};
    if (reg_edge[edge_n] && ar_take_before) begin
      read_edge.push_back(edge_n);
      read_value.push_back(axil_rdata);
    end
    if (take_before)
      taken.push_back(edge_n);
    ar_take_before = axil_arvalid && axil_arready;
    take_before    = pix_valid && pix_ready;
  end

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

  // A read launched now, just past reg edge start, is accepted at the next one.
  task automatic read_from(input int start);
    axil_result_t result;

    wait_edge(start);
    axil.transfer(1'b0, 1'b1, REG_STATUS, '0, 4'h0, TOGETHER, 1'b1, result);
  endtask

  // Called just past a clk edge. Returns just past the edge that took the pixel.
  task automatic send(input bit sof, input bit eol, input bit eof, output int edge_taken);
    logic ready;

    pix_valid = 1'b1;
    pix_sof   = sof;
    pix_eol   = eol;
    pix_eof   = eof;
    pix_data  = 16'(edge_n * 37);
    forever begin
      @(negedge clk);
      ready = pix_ready;
      @(posedge clk);
      if (ready)
        break;
    end
    edge_taken = edge_n;
    #(DRIVE_DELAY_NS);
    pix_valid = 1'b0;
    pix_sof   = 1'b0;
    pix_eol   = 1'b0;
    pix_eof   = 1'b0;
  endtask

  // Pixels first to last of a frame of width pixels and height rows.
  task automatic send_range(input int width, input int height, input int first, input int last);
    int edge_taken;

    for (int p = first; p <= last; p++)
      send(p == 0, p % width == width - 1, p == width * height - 1, edge_taken);
  endtask

  task automatic wait_idle();
    do
      wait_edge(edge_n + 1);
    while (status_at[edge_n - 1][0] !== 1'b0 || status_at[edge_n - 1][2] !== 1'b1);
    wait_edge(edge_n + 8);
  endtask

  function automatic bit is_reg_edge(input int edge_k, input int reference);
    return (edge_k - reference) % 2 == 0;
  endfunction

  int reg_reference = -1;

  // First edge a few cycles ahead that is a reg_clk edge (parity 0) or not.
  function automatic int pick_edge(input int parity);
    int edge_k;

    edge_k = edge_n + 8;
    while (is_reg_edge(edge_k, reg_reference) != (parity == 0))
      edge_k++;
    return edge_k;
  endfunction

  function automatic int first_change(input int from, input int bit_index, input logic value);
    for (int e = from; e < from + 200; e++)
      if (status_at[e][bit_index] === value)
        return e;
    return -1;
  endfunction

  function automatic int first_frames(input int from, input logic [15:0] value);
    for (int e = from; e < from + 200; e++)
      if (status_at[e][31:16] === value)
        return e;
    return -1;
  endfunction

  // STATUS TRIALS
  // kind 0 opens a frame, 1 gives pix_eol in mid-row, 2 a discarded pixel,
  // 3 the last pixel of a frame, 4 a row end without pix_eol, 5 an opening
  // pixel with pix_eol and 6 a pix_sof inside the frame.
  localparam int WIDTH_WORDS = 2;
  localparam int WIDTH_PIXELS = 16 * WIDTH_WORDS;
  localparam int HEIGHT = 2;

  task automatic status_trial(input int kind, input int parity, input int offset);
    int edge_k;
    int edge_taken;
    int read_start;
    int reads_before;
    logic [15:0] frames_before;
    string name;

    wait_idle();
    reg_write(REG_STATUS, 32'h700);
    wait_edge(edge_n + 4);
    frames_before = status_at[edge_n - 1][31:16];

    // frame prefix
    if (kind == 1 || kind == 6)
      send_range(WIDTH_PIXELS, HEIGHT, 0, 4);
    else if (kind == 3)
      send_range(WIDTH_PIXELS, HEIGHT, 0, WIDTH_PIXELS * HEIGHT - 2);
    else if (kind == 4)
      send_range(WIDTH_PIXELS, HEIGHT, 0, WIDTH_PIXELS - 2);
    if (kind == 1 || kind == 3 || kind == 4 || kind == 6)
      wait_edge(edge_n + 40);

    edge_k = pick_edge(parity);
    read_start = edge_k + offset - 2;
    reads_before = read_edge.size();
    fork
      begin
        wait_edge(edge_k - 1);
        case (kind)
          0: send(1'b1, 1'b0, 1'b0, edge_taken);
          1: send(1'b0, 1'b1, 1'b0, edge_taken);
          2: send(1'b0, 1'b0, 1'b0, edge_taken);
          3: send(1'b0, 1'b1, 1'b1, edge_taken);
          4: send(1'b0, 1'b0, 1'b0, edge_taken);
          5: send(1'b1, 1'b1, 1'b0, edge_taken);
          6: send(1'b1, 1'b0, 1'b0, edge_taken);
        endcase
      end
      read_from(read_start);
    join
    wait_edge(edge_n + 20);

    // analysis
    begin
      int read_at;
      logic [31:0] value;
      int change_a;
      int change_b;

      read_at = read_edge[reads_before];
      value   = read_value[reads_before];
      case (kind)
        0: begin
          change_a = first_change(edge_taken, 2, 1'b0);
          change_b = first_change(edge_taken, 0, 1'b1);
          $display("TRIAL open   k=%0d reg_k=%0d  WAIT_SOF=0 at k+%0d  BUSY=1 at k+%0d  read at k+%0d (reg %0d) -> WAIT_SOF %b BUSY %b",
                   edge_taken, reg_edge[edge_taken], change_a - edge_taken, change_b - edge_taken,
                   read_at - edge_taken, reg_edge[read_at], value[2], value[0]);
        end
        1, 4, 5: begin
          change_a = first_change(edge_taken, 8, 1'b1);
          $display("TRIAL errEOL%0d k=%0d reg_k=%0d  ERR_EOL=1 at k+%0d  read at k+%0d (reg %0d) -> ERR_EOL %b",
                   kind, edge_taken, reg_edge[edge_taken], change_a - edge_taken, read_at - edge_taken,
                   reg_edge[read_at], value[8]);
        end
        2, 6: begin
          change_a = first_change(edge_taken, 9, 1'b1);
          $display("TRIAL errSOF%0d k=%0d reg_k=%0d  ERR_SOF=1 at k+%0d  read at k+%0d (reg %0d) -> ERR_SOF %b",
                   kind, edge_taken, reg_edge[edge_taken], change_a - edge_taken, read_at - edge_taken,
                   reg_edge[read_at], value[9]);
        end
        3: begin
          change_a = first_frames(edge_taken, frames_before + 16'd1);
          change_b = first_change(edge_taken, 2, 1'b1);
          $display("TRIAL last   k=%0d reg_k=%0d  FRAMES+1 at k+%0d  WAIT_SOF=1 at k+%0d  read at k+%0d (reg %0d) -> FRAMES %0d->%0d WAIT_SOF %b",
                   edge_taken, reg_edge[edge_taken], change_a - edge_taken, change_b - edge_taken,
                   read_at - edge_taken, reg_edge[read_at], frames_before, value[31:16], value[2]);
        end
      endcase
    end

    // rest of the frame
    if (kind == 0)
      send_range(WIDTH_PIXELS, HEIGHT, 1, WIDTH_PIXELS * HEIGHT - 1);
    else if (kind == 1 || kind == 6)
      send_range(WIDTH_PIXELS, HEIGHT, 6, WIDTH_PIXELS * HEIGHT - 1);
    else if (kind == 4)
      send_range(WIDTH_PIXELS, HEIGHT, WIDTH_PIXELS, WIDTH_PIXELS * HEIGHT - 1);
    else if (kind == 5)
      send_range(WIDTH_PIXELS, HEIGHT, 1, WIDTH_PIXELS * HEIGHT - 1);
  endtask

  // ENABLE TRIAL
  // Pixels without pix_sof are offered back to back while CTRL is written 0.
  // With sof_at set, the pixel offered at that offset from E carries pix_sof.
  task automatic enable_trial(input int launch_parity, input int sof_offset);
    int edge_enable;
    int last_taken;
    int low_from;
    int taken_before;
    bit stop;

    wait_idle();
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_STATUS, 32'h700);
    wait_edge(edge_n + 6 + launch_parity);
    taken_before = taken.size();
    stop = 1'b0;
    edge_enable = -1;
    fork
      begin
        pix_valid = 1'b1;
        pix_sof   = 1'b0;
        pix_eol   = 1'b0;
        pix_eof   = 1'b0;
        while (!stop) begin
          @(posedge clk);
          #(DRIVE_DELAY_NS);
          if (edge_enable < 0 && dut.cfg_enable === 1'b0)
            edge_enable = edge_n;
          pix_sof = edge_enable >= 0 && sof_offset > 0 && edge_n == edge_enable + sof_offset - 1;
        end
        pix_valid = 1'b0;
        pix_sof   = 1'b0;
      end
      begin
        wait_edge(edge_n + 10);
        reg_write(REG_CTRL, 32'h0);
        wait_edge(edge_n + 30);
        stop = 1'b1;
      end
    join

    // E is the edge after which cfg_enable reads 0
    for (int e = edge_enable - 4; e <= edge_enable; e++)
      if (enable_at[e] === 1'b0 && enable_at[e - 1] === 1'b1)
        edge_enable = e;
    last_taken = -1;
    for (int i = taken_before; i < taken.size(); i++)
      if (taken[i] <= edge_enable + 20)
        last_taken = taken[i];
    low_from = -1;
    for (int e = edge_enable - 2; e < edge_enable + 20; e++)
      if (ready_at[e] === 1'b0 && low_from < 0)
        low_from = e;
    $display("TRIAL enable E=%0d reg_E=%0d sof_offset=%0d  last pixel taken at E+%0d  pix_ready low after edge E+%0d  taken near E: %s  frame open after: %b",
             edge_enable, reg_edge[edge_enable], sof_offset, last_taken - edge_enable, low_from - edge_enable,
             taken_list(taken_before, edge_enable), dut.u_linebuf.u_input.port_frame);
    reg_write(REG_CTRL, 32'h2);
  endtask

  function automatic string taken_list(input int from, input int edge_enable);
    string text;

    text = "";
    for (int i = from; i < taken.size(); i++)
      if (taken[i] >= edge_enable - 3 && taken[i] <= edge_enable + 6)
        text = {text, $sformatf("E%s%0d ", taken[i] < edge_enable ? "-" : "+",
                                taken[i] < edge_enable ? edge_enable - taken[i] : taken[i] - edge_enable)};
    return text;
  endfunction

  // Returns fraction of a period after the next clk edge, or at the edge itself.
  task automatic after_edge(input real fraction);
    @(posedge clk);
    if (fraction > 0.0)
      #(fraction * period_ns);
  endtask

  // RESET TRIALS
  // The pin moves at fraction of a period after a clk edge.
  task automatic rst_trial(input real fraction);
    int fall_edge;
    int rise_edge;
    int low_from;
    int high_from;
    int res_open;
    int core_low;
    int core_high;

    wait_idle();
    reg_write(REG_CTRL, 32'h1);
    wait_edge(edge_n + 10);
    after_edge(fraction);
    rst_n = 1'b0;
    fall_edge = edge_n;
    wait_edge(edge_n + 12);
    after_edge(fraction);
    rst_n = 1'b1;
    rise_edge = edge_n;
    wait_edge(edge_n + 12);

    low_from = -1;
    for (int e = fall_edge + 1; e <= fall_edge + 10; e++)
      if (ready_at[e] === 1'b0 && low_from < 0)
        low_from = e - fall_edge;
    high_from = -1;
    res_open = -1;
    core_low = -1;
    core_high = -1;
    for (int e = fall_edge + 1; e <= fall_edge + 10; e++)
      if (core_at[e] === 1'b0 && core_low < 0)
        core_low = e - fall_edge;
    for (int e = rise_edge + 1; e <= rise_edge + 10; e++)
      if (core_at[e] === 1'b1 && core_high < 0)
        core_high = e - rise_edge;
    for (int e = rise_edge + 1; e <= rise_edge + 10; e++) begin
      if (ready_at[e] === 1'b1 && high_from < 0)
        high_from = e - rise_edge;
      if (port_res_at[e] === 1'b1 && res_open < 0)
        res_open = e - rise_edge;
    end
    $display("TRIAL rst_n fraction %.2f  pix_ready low after edge %0d of the fall  pix_ready high after edge %0d of the release  res_valid gate open after edge %0d  core_rst_n low after %0d, high after %0d",
             fraction, low_from, high_from, res_open, core_low, core_high);
  endtask

  // A frame's results wait with res_ready low when rst_n falls.
  task automatic rst_result_trial(input real fraction);
    int fall_edge;
    int rise_edge;
    int low_from;
    int valid_after;

    wait_idle();
    reg_write(REG_CTRL, 32'h1);
    res_ready = 1'b0;
    send_range(WIDTH_PIXELS, HEIGHT, 0, WIDTH_PIXELS * HEIGHT - 1);
    wait (res_valid === 1'b1);
    wait_edge(edge_n + 10);
    after_edge(fraction);
    rst_n = 1'b0;
    fall_edge = edge_n;
    wait_edge(edge_n + 12);
    after_edge(fraction);
    rst_n = 1'b1;
    rise_edge = edge_n;
    wait_edge(edge_n + 40);

    low_from = -1;
    for (int e = fall_edge + 1; e <= fall_edge + 10; e++)
      if (res_valid_at[e] === 1'b0 && low_from < 0)
        low_from = e - fall_edge;
    valid_after = 0;
    for (int e = rise_edge + 1; e <= rise_edge + 40; e++)
      if (res_valid_at[e] === 1'b1)
        valid_after++;
    $display("TRIAL rst_n with a result waiting, fraction %.2f  res_valid low after edge %0d of the fall  res_valid high in %0d of the 40 edges after the release",
             fraction, low_from, valid_after);
    res_ready = 1'b1;
  endtask

  // The pin moves at fraction of a period after a clk edge, counted from a
  // reg_clk edge when shift is 0 and from the edge after it when shift is 1.
  task automatic reg_rst_trial(input int shift, input real fraction);
    int fall_edge;
    int rise_edge;
    int reg_count;
    int low_reg;
    int high_reg;
    int high_clk;
    bit [2:0] seen;
    int each [3];
    int sync_high;

    wait_idle();
    do
      wait_edge(edge_n + 1);
    while (!reg_edge[edge_n]);
    wait_edge(edge_n + 9 + shift);
    after_edge(fraction);
    reg_rst_n = 1'b0;
    fall_edge = edge_n;
    wait_edge(edge_n + 15);
    after_edge(fraction);
    reg_rst_n = 1'b1;
    rise_edge = edge_n;
    wait_edge(edge_n + 16);

    reg_count = 0;
    low_reg = -1;
    for (int e = fall_edge + 1; e <= fall_edge + 14; e++)
      if (reg_edge[e]) begin
        reg_count++;
        if (reg_ready_at[e] === 3'b000 && low_reg < 0)
          low_reg = reg_count;
      end
    reg_count = 0;
    sync_high = -1;
    for (int e = rise_edge + 1; e <= rise_edge + 14; e++) begin
      if (reg_edge[e])
        reg_count++;
      if (reg_sync_at[e] === 1'b1 && sync_high < 0)
        sync_high = reg_count;
    end
    reg_count = 0;
    high_reg = -1;
    high_clk = -1;
    seen = '0;
    each = '{-1, -1, -1};
    for (int e = rise_edge + 1; e <= rise_edge + 14; e++) begin
      if (reg_edge[e])
        reg_count++;
      for (int b = 0; b < 3; b++)
        if (reg_ready_at[e][b] === 1'b1 && !seen[b]) begin
          seen[b] = 1'b1;
          each[b] = reg_count;
          if (high_clk < 0) begin
            high_clk = e - rise_edge;
            high_reg = reg_count;
          end
        end
    end
    $display("TRIAL reg_rst_n shift %0d fraction %.2f  readies low after reg edge %0d of the fall  high after reg edge %0d of the release (clk edge %0d; aw %0d w %0d ar %0d)  reg_rst_n_sync high after reg edge %0d",
             shift, fraction, low_reg, high_reg, high_clk, each[0], each[1], each[2], sync_high);
    reg_write(REG_WIDTH, WIDTH_WORDS);
    reg_write(REG_CTRL, 32'h1);
  endtask

  // WATCHDOG
  int max_edges = 200_000;

  initial
    void'($value$plusargs("max_edges=%d", max_edges));

  always @(posedge clk) begin
    if (edge_n % 5000 == 0)
      $display("edge %0d", edge_n);
    if (edge_n >= max_edges) begin
      $display("WATCHDOG at edge %0d", edge_n);
      $finish;
    end
  end

  // SEQUENCE
  string experiment;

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
      experiment = "status";

    wait_edge(12);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    wait_edge(20);
    for (int e = 20; e > 10; e--)
      if (reg_edge[e])
        reg_reference = e;
    reg_write(REG_WIDTH, WIDTH_WORDS);
    reg_write(REG_CTRL, 32'h1);
    wait_edge(edge_n + 10);

    if (experiment == "status") begin
      for (int kind = 0; kind < 7; kind++)
        for (int offset = 0; offset <= 5; offset++)
          status_trial(kind, offset % 2, offset);
    end else if (experiment == "enable") begin
      for (int p = 0; p < 4; p++)
        enable_trial(p, -1);
      for (int s = 1; s <= 3; s++)
        enable_trial(0, s);
    end else if (experiment == "resets") begin
      for (int i = 1; i <= 9; i++)
        rst_trial(0.1 * i);
      rst_trial(0.0);
      for (int i = 1; i <= 9; i += 4)
        rst_result_trial(0.1 * i);
      for (int shift = 0; shift < 2; shift++)
        for (int i = 1; i <= 4; i++)
          reg_rst_trial(shift, 0.2 * i);
    end
    $display("DONE %s at edge %0d", experiment, edge_n);
    $finish;
  end

endmodule
