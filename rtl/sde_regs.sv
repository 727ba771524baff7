// AXI4-Lite register file on the gated register clock.
module sde_regs (
  input  logic        clk,               // reg_clk
  input  logic        rst_n,             // synchronised register reset
  input  logic        port_rst_n,        // copy of rst_n for the handshakes

  // AXI4-LITE
  input  logic        awvalid,
  output logic        awready,
  input  logic [11:0] awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [11:0] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  // STATUS
  input  logic [31:0] status,
  output logic [2:0]  status_clear,      // {LOST, ERR_SOF, ERR_EOL}

  // CONFIGURATION
  output logic        cfg_enable,
  output logic        cfg_abort,
  output logic [7:0]  cfg_width,
  output logic [3:0]  cfg_base,
  output logic [7:0]  cfg_tau,

  // REVISION
  input  logic [3:0]  rev
);

  localparam logic [9:0]  INDEX_CTRL   = 10'h000;
  localparam logic [9:0]  INDEX_WIDTH  = 10'h001;
  localparam logic [9:0]  INDEX_BASE   = 10'h002;
  localparam logic [9:0]  INDEX_TAU    = 10'h003;
  localparam logic [9:0]  INDEX_STATUS = 10'h004;
  localparam logic [9:0]  INDEX_ID     = 10'h005;

  // WRITE ADDRESS AND DATA
  logic        aw_open;
  logic        w_open;
  logic        b_pending;
  logic        aw_held;
  logic [9:0]  aw_index;
  logic        w_held;
  logic [10:0] w_data;                   // no register uses the upper bits
  logic [1:0]  w_strb;

  logic        aw_take;
  logic        w_take;
  logic        write_now;
  logic        aw_held_next;
  logic        w_held_next;
  logic        b_pending_next;
  logic [9:0]  write_index;
  logic [10:0] write_data;
  logic [1:0]  write_strb;

  // The synchronised reset closes the handshakes a cycle before the flops clear.
  assign awready = aw_open & port_rst_n;
  assign wready  = w_open & port_rst_n;
  assign bvalid  = b_pending & port_rst_n;

  assign aw_take = awvalid & awready;
  assign w_take  = wvalid & wready;

  // The write takes effect in the cycle in which the second half arrives.
  assign write_now      = (aw_held | aw_take) & (w_held | w_take);
  assign aw_held_next   = (aw_held | aw_take) & ~write_now;
  assign w_held_next    = (w_held | w_take) & ~write_now;
  assign b_pending_next = write_now | (b_pending & ~bready);

  assign write_index = aw_held ? aw_index : awaddr[11:2];
  assign write_data  = w_held ? w_data : wdata[10:0];
  assign write_strb  = w_held ? w_strb : wstrb[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held   <= 1'b0;
      w_held    <= 1'b0;
      b_pending <= 1'b0;
      aw_open   <= 1'b0;
      w_open    <= 1'b0;
    end else begin
      aw_held   <= aw_held_next;
      w_held    <= w_held_next;
      b_pending <= b_pending_next;
      aw_open   <= ~aw_held_next & ~b_pending_next;
      w_open    <= ~w_held_next & ~b_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take)
      aw_index <= awaddr[11:2];
    if (w_take) begin
      w_data <= wdata[10:0];
      w_strb <= wstrb[1:0];
    end
  end

  assign bresp = 2'b00;

  // REGISTERS
  logic write_low;
  logic write_status;

  assign write_low    = write_now & write_strb[0];
  assign write_status = write_now & write_strb[1] & (write_index == INDEX_STATUS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable   <= 1'b0;
      cfg_abort    <= 1'b0;
      cfg_width    <= 8'd240;
      cfg_base     <= 4'd0;
      cfg_tau      <= 8'd64;
      status_clear <= 3'b000;
    end else begin
      cfg_abort    <= write_low & (write_index == INDEX_CTRL) & write_data[1];
      status_clear <= write_status ? write_data[10:8] : 3'b000;
      if (write_low) begin
        case (write_index)
          INDEX_CTRL:  cfg_enable <= write_data[0];
          INDEX_WIDTH: cfg_width  <= write_data[7:0];
          INDEX_BASE:  cfg_base   <= write_data[3:0];
          INDEX_TAU:   cfg_tau    <= write_data[7:0];
          default:     ;
        endcase
      end
    end
  end

  // READ CHANNEL
  logic        ar_open;
  logic        r_pending;
  logic        ar_take;
  logic        r_pending_next;
  logic [31:0] read_value;

  assign arready        = ar_open & port_rst_n;
  assign rvalid         = r_pending & port_rst_n;
  assign ar_take        = arvalid & arready;
  assign r_pending_next = ar_take | (r_pending & ~rready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_pending <= 1'b0;
      ar_open   <= 1'b0;
    end else begin
      r_pending <= r_pending_next;
      ar_open   <= ~r_pending_next;
    end
  end

  // Read from the registers as they stand before this edge, so a write
  // accepted in the same cycle is not yet visible.
  always_comb begin
    case (araddr[11:2])
      INDEX_CTRL:   read_value = {31'd0, cfg_enable};
      INDEX_WIDTH:  read_value = {24'd0, cfg_width};
      INDEX_BASE:   read_value = {28'd0, cfg_base};
      INDEX_TAU:    read_value = {24'd0, cfg_tau};
      INDEX_STATUS: read_value = status;
      INDEX_ID:     read_value = {20'h5DE00, rev, 8'h00};
      default:      read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (ar_take)
      rdata <= read_value;
  end

  assign rresp = 2'b00;

endmodule
