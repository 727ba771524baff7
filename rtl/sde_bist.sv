// March C- memory BIST engine for the line-buffer and output FIFO macros.
module sde_bist (
  input  logic        clk,
  input  logic        rst_n,

  // FROM THE TAP
  input  logic        bist_req,       // tck domain
  input  logic        tap_checker,    // tck domain
  input  logic        tap_done,       // bist_done_clk seen in the tck domain

  // DATAPATH HANDSHAKE
  input  logic        seq_idle,
  input  logic        fifo_nonempty,
  output logic        bist_hold,
  output logic        bist_own,
  output logic        bist_exit,
  output logic        fifo_flush,     // closes the result port in the first cycle of a run
  output logic        fifo_clear,     // holds the FIFO empty, bist_own or bist_exit
  output logic        st_lost,
  output logic        st_bist,

  // MEMORY WRAPPERS
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_value,
  output logic        bist_checker,
  output logic        bist_clear,
  input  logic [19:0] mem_fail,

  // TO THE TAP
  output logic        bist_done_clk,
  output logic        bist_aborted,
  output logic [19:0] bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,       // waiting for the sequencer to stop
    DRAIN,      // 256 cycles for the datapath to empty
    RUN,
    TAIL,       // last reads still in the wrappers' checkers
    KEEP,       // done, memories kept until the request falls
    FLUSH       // aborted, reads in flight finish before DONE
  } bist_state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // The tail and flush wait until the last read has passed the wrappers'
  // port registers and their two checker stages.
  localparam logic [7:0] LAST_CHECK = 8'd5;

  bist_state_t state;
  logic        req_sync;
  logic        req_last;
  logic        req_rise;
  logic        req_fall;
  logic        checker_sync;
  logic [7:0]  address;
  logic [2:0]  element;
  logic        phase;         // second operation of a two-operation element
  logic        word_done;
  logic        element_done;
  logic        descending;
  logic [2:0]  element_next;
  logic        phase_next;
  logic [7:0]  addr_next;
  logic        run_done;
  logic        done_seen;
  logic        publish;

  // REQUEST SYNCHRONISERS
  // The request synchroniser is never reset, so a request held high through
  // rst_n is already high when the edge detector leaves reset and starts nothing.
  sde_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (bist_req),
    .q     (req_sync)
  );

  sde_sync u_checker_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_checker),
    .q     (checker_sync)
  );

  // RESULT HANDSHAKE
  // The TAP qualifies FAIL and ABORTED with its own copy of DONE, two tck edges
  // behind bist_done_clk. A run's results are therefore written only once
  // that copy is seen low here, whatever cleared DONE, and stay until the next
  // run writes them. Like the request, this synchroniser is never reset.
  sde_sync u_done_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (tap_done),
    .q     (done_seen)
  );

  assign publish = address == LAST_CHECK && !done_seen;

  // EDGE DETECTOR
  always_ff @(posedge clk) begin
    if (!rst_n)
      req_last <= 1'b1;
    else
      req_last <= req_sync;
  end

  assign req_rise = req_sync & ~req_last;
  assign req_fall = ~req_sync & req_last;

  // MARCH SEQUENCE
  // Elements 0 to 5: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0).
  assign descending   = element == 3'd3 || element == 3'd4;
  assign word_done    = phase || element == 3'd0 || element == LAST_ELEMENT;
  assign element_done = descending ? address == 8'd0 : address == 8'd255;
  assign run_done     = word_done && element_done && element == LAST_ELEMENT;

  always_comb begin
    element_next = element;
    phase_next   = 1'b0;
    addr_next    = address;
    if (!word_done) begin
      phase_next = 1'b1;
    end else if (!element_done) begin
      addr_next = descending ? address - 8'd1 : address + 8'd1;
    end else begin
      element_next = element + 3'd1;
      addr_next    = element_next == 3'd3 || element_next == 3'd4 ? 8'd255 : 8'd0;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      bist_hold     <= 1'b0;
      bist_own      <= 1'b0;
      bist_ce       <= 1'b0;
      bist_exit     <= 1'b0;
      fifo_flush    <= 1'b0;
      fifo_clear    <= 1'b0;
      st_lost       <= 1'b0;
      bist_clear    <= 1'b1;
      bist_done_clk <= 1'b0;
    end else begin
      bist_exit  <= 1'b0;
      fifo_flush <= 1'b0;
      fifo_clear <= bist_own;
      st_lost    <= 1'b0;
      bist_clear <= 1'b0;

      if ((state == IDLE || state == FLUSH) && req_rise) begin
        state         <= HOLD;
        bist_hold     <= 1'b1;
        bist_clear    <= 1'b1;
        bist_done_clk <= 1'b0;
      end else if (state != IDLE && state != FLUSH && req_fall) begin
        state      <= state == KEEP ? IDLE : FLUSH;
        bist_hold  <= 1'b0;
        bist_own   <= 1'b0;
        bist_ce    <= 1'b0;
        bist_exit  <= 1'b1;
        fifo_clear <= 1'b1;
        st_lost    <= fifo_nonempty && (state == HOLD || state == DRAIN);
      end else begin
        unique case (state)
          IDLE: ;
          HOLD: begin
            if (seq_idle)
              state <= DRAIN;
          end
          DRAIN: begin
            if (address == 8'd255) begin
              state      <= RUN;
              st_lost    <= fifo_nonempty;
              bist_own   <= 1'b1;
              bist_clear <= 1'b1;
              fifo_flush <= 1'b1;
              fifo_clear <= 1'b1;
              bist_ce    <= 1'b1;
            end
          end
          RUN: begin
            if (run_done) begin
              state   <= TAIL;
              bist_ce <= 1'b0;
            end
          end
          TAIL: begin
            if (publish) begin
              state         <= KEEP;
              bist_done_clk <= 1'b1;
              bist_aborted  <= 1'b0;
              bist_fail     <= mem_fail;
            end
          end
          KEEP: ;
          FLUSH: begin
            if (publish) begin
              state         <= IDLE;
              bist_done_clk <= 1'b1;
              bist_aborted  <= 1'b1;
              bist_fail     <= mem_fail;
            end
          end
          default: ;
        endcase
      end
    end
  end

  assign st_bist = bist_hold;

  // ADDRESS
  // The address doubles as the drain, tail and flush counter. The wrappers
  // read a copy of it, which keeps their load off the sequence logic.
  logic [7:0] address_load;

  always_comb begin
    address_load = address;
    if (req_fall)
      address_load = 8'd0;
    else if (state == DRAIN && address == 8'd255)
      address_load = 8'd0;
    else if (state == RUN && !run_done)
      address_load = addr_next;
    else if (state == RUN || state == HOLD)
      address_load = 8'd0;
    else if (state == DRAIN || ((state == TAIL || state == FLUSH) && address != LAST_CHECK))
      address_load = address + 8'd1;
  end

  always_ff @(posedge clk) begin
    address   <= address_load;
    bist_addr <= address_load;
  end

  // OPERATION AND PATTERN
  always_ff @(posedge clk) begin
    if (state == DRAIN && address == 8'd255 && !req_fall) begin
      element      <= 3'd0;
      phase        <= 1'b0;
      bist_we      <= 1'b1;
      bist_value   <= 1'b0;
      bist_checker <= checker_sync;
    end else if (state == RUN && !run_done && !req_fall) begin
      element    <= element_next;
      phase      <= phase_next;
      bist_we    <= element_next == 3'd0 || phase_next;
      bist_value <= element_next[0] ? phase_next : element_next != 3'd0 && !phase_next;
    end
  end

endmodule
