// IEEE 1149.1 test access port with IDCODE, BYPASS and the memory BIST registers.
module sde_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_req,
  output logic        bist_checker,
  input  logic        bist_done_clk,
  output logic        bist_done_tck,     // returned to the engine
  input  logic        bist_aborted,
  input  logic [19:0] bist_fail,
  input  logic [3:0]  rev                // version field of IDCODE
);

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [27:0] IDCODE_PART     = 28'h5DE_0001;

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic [31:0] dr_shift;
  logic [31:0] dr_shifted;
  logic [1:0]  mbist_ctrl;      // [0] REQ, [1] CHECKER
  logic        done_tck;
  logic [21:0] mbist_status;

  // STATE MACHINE

  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  // Asynchronous reset, so trst_n acts while tck is stopped.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      ir_shift <= IR_CAPTURE;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ir <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      ir <= IR_IDCODE;
    else if (state == UPDATE_IR)
      ir <= ir_shift;
  end

  // MBIST_CTRL
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      mbist_ctrl <= 2'b00;
    else if (state == TEST_LOGIC_RESET)
      mbist_ctrl <= 2'b00;
    else if (state == UPDATE_DR && ir == IR_MBIST_CTRL)
      mbist_ctrl <= dr_shift[1:0];
  end

  assign bist_req     = mbist_ctrl[0];
  assign bist_checker = mbist_ctrl[1];

  // MBIST_STATUS
  sde_sync u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done_clk),
    .q     (done_tck)
  );

  // FAIL and ABORTED cross without a synchroniser. The engine changes them only
  // once it has seen done_tck low, so they are static while done_tck is high.
  assign mbist_status  = done_tck ? {bist_fail, bist_aborted, 1'b1} : '0;
  assign bist_done_tck = done_tck;

  // DATA REGISTER
  // One shift register serves every data register. tdi enters at the selected
  // register's top bit, and the bits above it are don't-care.
  always_comb begin
    dr_shifted = {tdi, dr_shift[31:1]};
    unique case (ir)
      IR_IDCODE:       ;
      IR_MBIST_CTRL:   dr_shifted[1]  = tdi;
      IR_MBIST_STATUS: dr_shifted[21] = tdi;
      default:         dr_shifted[0]  = tdi;
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      unique case (ir)
        IR_IDCODE:       dr_shift <= {rev, IDCODE_PART};
        IR_MBIST_CTRL:   dr_shift <= {30'b0, mbist_ctrl};
        IR_MBIST_STATUS: dr_shift <= {10'b0, mbist_status};
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // TDO
  // trst_n clears tdo without a tck edge, as it does the state. The flop
  // leaves that reset at the first rising edge after trst_n, through a flop
  // of its own, so the release lands half a period from the falling edge
  // that clocks it.
  logic tdo_reset_n;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo_reset_n <= 1'b0;
    else
      tdo_reset_n <= 1'b1;
  end

  always_ff @(negedge tck or negedge tdo_reset_n) begin
    if (!tdo_reset_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
