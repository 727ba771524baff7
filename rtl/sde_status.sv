// Status word: sticky errors, frame counter and activity levels.
module sde_status (
  input  logic        clk,
  input  logic        rst_n,

  // EVENTS AND LEVELS
  input  logic        st_err_eol,
  input  logic        st_err_sof,
  input  logic        st_lost,
  input  logic        st_frame_done,
  input  logic        st_wait_sof,
  input  logic        st_busy_in,
  input  logic        st_bist,
  input  logic        fifo_nonempty,
  input  logic        lanes_busy,

  // REGISTER FILE
  input  logic [2:0]  status_clear,      // {LOST, ERR_SOF, ERR_EOL}, reg_clk pulse
  output logic [31:0] status
);

  logic        busy;
  logic        bist;
  logic        wait_sof;
  logic        err_eol;
  logic        err_sof;
  logic        lost;
  logic [15:0] frames;
  logic [2:0]  clear_seen;
  logic [2:0]  clear_now;

  // The clear lasts a whole register-clock cycle, two or more clk cycles, so
  // only its first cycle acts, to avoid wiping an error that sets in the second.
  assign clear_now = status_clear & ~clear_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      bist       <= 1'b0;
      wait_sof   <= 1'b0;
      err_eol    <= 1'b0;
      err_sof    <= 1'b0;
      lost       <= 1'b0;
      frames     <= 16'd0;
      clear_seen <= 3'b000;
    end else begin
      busy       <= st_busy_in | lanes_busy | fifo_nonempty;
      bist       <= st_bist;
      wait_sof   <= st_wait_sof;
      clear_seen <= status_clear;

      // STICKY ERRORS
      err_eol <= st_err_eol | (err_eol & ~clear_now[0]);
      err_sof <= st_err_sof | (err_sof & ~clear_now[1]);
      lost    <= st_lost | (lost & ~clear_now[2]);

      if (st_frame_done)
        frames <= frames + 16'd1;
    end
  end

  assign status = {frames, 5'd0, lost, err_sof, err_eol, 5'd0, wait_sof, bist, busy};

endmodule
