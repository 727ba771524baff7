// Output FIFO of 2,048 results in four SRAM banks, with credits and staging.
module sde_outfifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,        // copy of rst_n for res_valid
  input  logic        scan_en,

  // LANE RESULTS
  input  logic        out_valid,
  input  logic [31:0] out_data,

  // RESULT PORT
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,

  // CREDITS
  input  logic        credit_take,
  output logic        credit_ok,
  output logic        lanes_busy,        // results taken but not yet arrived

  // BIST CONTROL
  input  logic        fifo_flush,
  input  logic        fifo_clear,
  output logic        fifo_nonempty,

  // BIST BUS
  input  logic        bist_own,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_checker,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail
);

  localparam int          STAGES   = 6;
  localparam logic [11:0] CAPACITY = 12'd2048;

  // PHASE
  logic write_phase;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_phase <= 1'b1;
    else
      write_phase <= ~write_phase;
  end

  // STATE
  logic [2:0]        pack_valid;         // thermometer, entry 0 oldest
  logic [31:0]       pack_data [3];
  logic [STAGES-1:0] stage_valid;        // thermometer, entry 0 drives res_data
  logic [31:0]       stage_data [STAGES];
  logic [10:0]       write_pointer;      // words, with a wrap bit
  logic [10:0]       read_pointer;
  logic              read_wait1;         // read issued one cycle ago
  logic              read_wait2;         // read data arrives this cycle
  logic [1:0]        read_bank1;
  logic [1:0]        read_bank2;

  logic memory_empty;
  logic no_reads;

  assign memory_empty = write_pointer == read_pointer;
  assign no_reads     = ~read_wait1 & ~read_wait2;

  // MOVES
  // Results skip the memory while it is empty and no read is pending, which
  // keeps the order and lets a lone result through without its partner.
  logic bypass_ok;
  logic memory_write;
  logic memory_read;
  logic bypass_two;
  logic bypass_one;

  assign bypass_ok    = memory_empty & no_reads;
  assign memory_write = write_phase & pack_valid[1] & ~(bypass_ok & ~stage_valid[STAGES-2]);
  assign bypass_two   = bypass_ok & ~memory_write & pack_valid[1] & ~stage_valid[STAGES-2];
  assign bypass_one   = bypass_ok & ~memory_write & ~bypass_two & pack_valid[0] & ~stage_valid[STAGES-1];

  // Space is reserved for the two results of a read still in flight.
  assign memory_read = ~write_phase & ~memory_empty &
                       (no_reads ? ~stage_valid[STAGES-2] : ~stage_valid[STAGES-4]);

  // PACKING QUEUE
  logic [1:0]  pack_removed;
  logic        pack_push;
  logic [2:0]  pack_kept_valid;
  logic [31:0] pack_kept_data [3];

  assign pack_removed = (memory_write | bypass_two) ? 2'd2 : {1'b0, bypass_one};
  assign pack_push    = out_valid;

  always_comb begin
    case (pack_removed)
      2'd1: begin
        pack_kept_valid   = {1'b0, pack_valid[2:1]};
        pack_kept_data[0] = pack_data[1];
        pack_kept_data[1] = pack_data[2];
      end
      2'd2: begin
        pack_kept_valid   = {2'b00, pack_valid[2]};
        pack_kept_data[0] = pack_data[2];
        pack_kept_data[1] = pack_data[1];
      end
      default: begin
        pack_kept_valid   = pack_valid;
        pack_kept_data[0] = pack_data[0];
        pack_kept_data[1] = pack_data[1];
      end
    endcase
    pack_kept_data[2] = pack_data[2];
  end

  // The queue's words are clocked while a result arrives or one is queued.
  logic pack_clk;

  sde_icg u_pack_icg (
    .clk     (clk),
    .en      (pack_push || pack_valid != 3'b000 || !rst_n),
    .test_en (scan_en),
    .gclk    (pack_clk)
  );

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (!rst_n || fifo_clear)
        pack_valid[i] <= 1'b0;
      else
        pack_valid[i] <= pack_kept_valid[i] | (pack_push & (i == 0 || pack_kept_valid[i-1]));
    end
  end

  always_ff @(posedge pack_clk) begin
    for (int i = 0; i < 3; i++) begin
      if (pack_kept_valid[i])
        pack_data[i] <= pack_kept_data[i];
      else if (i == 0 || pack_kept_valid[i-1])
        pack_data[i] <= out_data;
    end
  end

  // MEMORY POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n || fifo_clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_wait1    <= 1'b0;
      read_wait2    <= 1'b0;
    end else begin
      if (memory_write)
        write_pointer <= write_pointer + 11'd1;
      if (memory_read)
        read_pointer <= read_pointer + 11'd1;
      read_wait1 <= memory_read;
      read_wait2 <= read_wait1;
    end
  end

  always_ff @(posedge clk) begin
    read_bank1 <= read_pointer[9:8];
    read_bank2 <= read_bank1;
  end

  // MEMORY BANKS
  logic [63:0] bank_rdata [4];
  logic [63:0] read_word;
  logic [7:0]  bank_addr;

  assign bank_addr = write_phase ? write_pointer[7:0] : read_pointer[7:0];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = memory_write & (write_pointer[9:8] == bank);
    assign bank_read  = memory_read & (read_pointer[9:8] == bank);

    sde_sram_fifo u_sram (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .ce           (bank_write | bank_read),
      .we           (bank_write),
      .addr         (bank_addr),
      .wdata        ({pack_data[1], pack_data[0]}),
      .rdata        (bank_rdata[bank]),
      .bist_own     (bist_own),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_value   (bist_value),
      .bist_checker (bist_checker),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[bank])
    );
  end

  assign read_word = bank_rdata[read_bank2];

  // OUTPUT STAGING
  // The queue is first grown by the arriving results and then shifted when the
  // head leaves, so res_ready only drives the last multiplexer before the flops.
  logic              pop;
  logic [1:0]        stage_count_in;
  logic [31:0]       stage_in_first;
  logic [31:0]       stage_in_second;
  logic [STAGES:0]   grown_valid;
  logic [31:0]       grown_data [STAGES+1];
  logic [STAGES-1:0] first_free;
  logic [STAGES-1:0] second_free;

  assign stage_count_in  = (read_wait2 | bypass_two) ? 2'd2 : {1'b0, bypass_one};
  assign stage_in_first  = read_wait2 ? read_word[31:0] : pack_data[0];
  assign stage_in_second = read_wait2 ? read_word[63:32] : pack_data[1];

  always_comb begin
    for (int i = 0; i < STAGES; i++) begin
      first_free[i]  = ~stage_valid[i] & (i == 0 || stage_valid[i-1]);
      second_free[i] = (i >= 1) && ~stage_valid[i-1] && (i == 1 || stage_valid[i-2]);
      grown_valid[i] = stage_valid[i] |
                       (first_free[i] & (stage_count_in != 2'd0)) |
                       (second_free[i] & (stage_count_in == 2'd2));
      if (stage_valid[i])
        grown_data[i] = stage_data[i];
      else if (first_free[i])
        grown_data[i] = stage_in_first;
      else
        grown_data[i] = stage_in_second;
    end
    grown_valid[STAGES] = 1'b0;
    grown_data[STAGES]  = stage_data[STAGES-1];
  end

  // The staging words are clocked while a word is staged or enters. res_data
  // then holds the last word while res_valid is low.
  logic stage_clk;

  sde_icg u_stage_icg (
    .clk     (clk),
    .en      (stage_valid != '0 || stage_count_in != 2'd0 || !rst_n),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGES; i++) begin
      if (!rst_n || fifo_clear)
        stage_valid[i] <= 1'b0;
      else
        stage_valid[i] <= pop ? grown_valid[i+1] : grown_valid[i];
    end
  end

  always_ff @(posedge stage_clk) begin
    for (int i = 0; i < STAGES; i++)
      stage_data[i] <= pop ? grown_data[i+1] : grown_data[i];
  end

  // The synchronised reset closes the port a cycle before the flops clear.
  // The engine raises fifo_flush in the first cycle in which it owns the
  // memories, a cycle before the staging is empty. It is a flop of its own
  // with no other load, which keeps the port path short.
  assign res_valid = stage_valid[0] & port_rst_n & ~fifo_flush;
  assign res_data  = stage_data[0];
  assign pop       = res_valid & res_ready;

  // CREDITS
  // Credits are counted as results in use, in the lanes (taken, not yet
  // arrived) or in this FIFO. A clear drops only the FIFO's share, because
  // results still in the lanes arrive after an early BIST exit.
  // Takes, arrivals and releases are counted a cycle late to keep the ports
  // off the adders, and credit_ok looks at the count of the cycle before. The
  // threshold covers both lags, so at least 4 credits remain whenever it is high.
  // A result that arrives during a clear is dropped, so it is released like a pop.
  localparam logic [11:0] LAST_ISSUE = CAPACITY - 12'd6;

  logic        taken;
  logic        arrived;
  logic        released;
  logic [11:0] in_lanes;
  logic [11:0] in_lanes_next;
  logic [11:0] in_use;
  logic [11:0] in_use_kept;

  always_comb begin
    in_lanes_next = in_lanes;
    if (taken && !arrived)
      in_lanes_next = in_lanes + 12'd1;
    else if (arrived && !taken)
      in_lanes_next = in_lanes - 12'd1;

    in_use_kept = in_use;
    if (taken && !released)
      in_use_kept = in_use + 12'd1;
    else if (released && !taken)
      in_use_kept = in_use - 12'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken     <= 1'b0;
      arrived   <= 1'b0;
      released  <= 1'b0;
      in_lanes  <= '0;
      in_use    <= '0;
      credit_ok <= 1'b0;
    end else begin
      taken     <= credit_take;
      arrived   <= out_valid;
      released  <= fifo_clear ? out_valid : pop;
      in_lanes  <= in_lanes_next;
      in_use    <= fifo_clear ? in_lanes_next : in_use_kept;
      credit_ok <= in_use <= LAST_ISSUE;
    end
  end

  assign lanes_busy    = |in_lanes;
  assign fifo_nonempty = (|pack_valid) | (|stage_valid) | ~memory_empty | ~no_reads;

endmodule
