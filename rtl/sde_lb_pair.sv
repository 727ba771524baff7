// One macro pair of the line buffer: command stage, readers and vertical-sum stage.
module sde_lb_pair
  import sde_lb_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // COMMAND CHAIN
  input  command_t     command_in,
  output command_t     command_out,

  // VERTICAL SUMS
  input  column_t      column_in,
  output column_t      column_out,

  // WRITE BROADCAST
  input  logic         write_valid,
  input  logic         write_select,
  input  logic [7:0]   write_address,

  // MACRO PORTS
  output logic         left_ce,
  output logic         left_we,
  output logic [7:0]   left_address,
  input  logic [127:0] left_data,
  output logic         right_ce,
  output logic         right_we,
  output logic [7:0]   right_address,
  input  logic [127:0] right_data
);

  // COMMAND STAGE
  command_t stage;

  always_ff @(posedge clk) begin
    stage <= command_in;
    if (!rst_n) begin
      stage.slot        <= 1'b0;
      stage.fetch_left  <= 1'b0;
      stage.fetch_right <= 1'b0;
      stage.row_start   <= 1'b0;
      stage.flush       <= 1'b0;
    end
  end

  assign command_out = stage;

  // ROWS OF THIS PAIR
  // Role a reads the window row between row - 4 and row + 3 that lies in this
  // pair, role b reads row + 4, which shares its macro with row - 4. The roles
  // are decoded in the cycle after the row start and loaded in the next,
  // because the first fetch of a row trails its start by at least two cycles.
  logic [2:0] window_index;
  logic       row_load;
  logic [6:0] older_row;
  logic       mask_a;
  logic       mask_b;
  logic       row_centre;

  assign window_index = 3'(INDEX) + 3'd4 - stage.row[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n || stage.flush)
      row_load <= 1'b0;
    else
      row_load <= stage.row_start;
  end

  always_ff @(posedge clk) begin
    if (stage.row_start) begin
      older_row  <= stage.row - 7'd4 + 7'(window_index);
      mask_a     <= stage.mask[{1'b0, window_index}];
      mask_b     <= window_index == 3'd0 && stage.mask[8];
      row_centre <= window_index == 3'd4;
    end
  end

  // FETCH ROLES
  logic [7:0] start_a;
  logic [7:0] start_b;
  logic       fetch_a;
  logic       fetch_b;

  always_ff @(posedge clk) begin
    if (row_load) begin
      start_a <= row_address(older_row);
      start_b <= row_address(older_row + 7'd8);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stage.flush) begin
      fetch_a <= 1'b0;
      fetch_b <= 1'b0;
    end else if (row_load) begin
      fetch_a <= mask_a;
      fetch_b <= mask_b;
    end
  end

  // SLOT ROLES
  // The slots of the previous row may still pass after a row start, so the
  // roles for the slots change with the first slot of the new row.
  logic next_active_a;
  logic next_active_b;
  logic next_centre;
  logic active_a;
  logic active_b;
  logic centre;
  logic slot_active_a;
  logic slot_active_b;
  logic slot_centre;
  logic first_slot;

  assign first_slot    = stage.slot && stage.column_first;
  assign slot_active_a = first_slot ? next_active_a : active_a;
  assign slot_active_b = first_slot ? next_active_b : active_b;
  assign slot_centre   = first_slot ? next_centre : centre;

  always_ff @(posedge clk) begin
    if (!rst_n || stage.flush) begin
      next_active_a <= 1'b0;
      next_active_b <= 1'b0;
      active_a      <= 1'b0;
      active_b      <= 1'b0;
    end else begin
      if (row_load) begin
        next_active_a <= mask_a;
        next_active_b <= mask_b;
      end
      if (first_slot) begin
        active_a <= next_active_a;
        active_b <= next_active_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_load)
      next_centre <= row_centre;
    if (first_slot)
      centre <= next_centre;
  end

  // WORD ENDS
  // Decoded a cycle ahead from the incoming command, so the enables of the word
  // registers start at a flop. A first slot never ends a word. Each reader has
  // its own copy, because every copy loads 256 word bits.
  logic drop_a_next;
  logic drop_b_next;
  logic drop_a_left;
  logic drop_a_right;
  logic drop_b_left;
  logic drop_b_right;

  assign drop_a_next = command_in.slot && command_in.word_end && slot_active_a && !stage.flush;
  assign drop_b_next = command_in.slot && command_in.word_end && slot_active_b && !stage.flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_a_left  <= 1'b0;
      drop_a_right <= 1'b0;
      drop_b_left  <= 1'b0;
      drop_b_right <= 1'b0;
    end else begin
      drop_a_left  <= drop_a_next;
      drop_a_right <= drop_a_next;
      drop_b_left  <= drop_b_next;
      drop_b_right <= drop_b_next;
    end
  end

  // READ REQUESTS
  // Role b reads one cycle after role a, in the second read slot of the macro.
  logic       read_a_left;
  logic       read_a_right;
  logic       read_b_left;
  logic       read_b_right;
  logic       fetch_b_left;
  logic       fetch_b_right;
  logic       zero_b_left;
  logic       zero_b_right;
  logic [7:0] word_b_left;
  logic [7:0] word_b_right;
  logic       write_hit;

  always_ff @(posedge clk) begin
    if (!rst_n || stage.flush) begin
      fetch_b_left  <= 1'b0;
      fetch_b_right <= 1'b0;
    end else begin
      fetch_b_left  <= stage.fetch_left && fetch_b;
      fetch_b_right <= stage.fetch_right && fetch_b;
    end
  end

  always_ff @(posedge clk) begin
    zero_b_left  <= stage.zero_left;
    zero_b_right <= stage.zero_right;
    word_b_left  <= stage.word_left;
    word_b_right <= stage.word_right;
  end

  assign read_a_left  = stage.fetch_left && !stage.zero_left && fetch_a;
  assign read_a_right = stage.fetch_right && !stage.zero_right && fetch_a;
  assign read_b_left  = fetch_b_left && !zero_b_left;
  assign read_b_right = fetch_b_right && !zero_b_right;
  assign write_hit    = write_valid && write_select;

  // MACRO PORTS
  // Requests are registered next to the macro, so every access reaches it one
  // cycle after its command.
  logic [7:0] left_address_next;
  logic [7:0] right_address_next;

  always_comb begin
    if (write_hit)
      left_address_next = write_address;
    else if (read_a_left)
      left_address_next = start_a + stage.word_left;
    else
      left_address_next = start_b + word_b_left;
  end

  always_comb begin
    if (write_hit)
      right_address_next = write_address;
    else if (read_a_right)
      right_address_next = start_a + stage.word_right;
    else
      right_address_next = start_b + word_b_right;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_ce  <= 1'b0;
      left_we  <= 1'b0;
      right_ce <= 1'b0;
      right_we <= 1'b0;
    end else begin
      left_ce  <= write_hit || read_a_left || read_b_left;
      left_we  <= write_hit;
      right_ce <= write_hit || read_a_right || read_b_right;
      right_we <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    left_address  <= left_address_next;
    right_address <= right_address_next;
  end

  // READ RETURN
  // A word loads three cycles after its request: one in the port register and
  // two in the macro and the wrapper's read register.
  logic [2:0] load_a_left;
  logic [2:0] load_a_right;
  logic [2:0] load_b_left;
  logic [2:0] load_b_right;
  logic [2:0] zero_a_left_pipe;
  logic [2:0] zero_a_right_pipe;
  logic [2:0] zero_b_left_pipe;
  logic [2:0] zero_b_right_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n || stage.flush) begin
      load_a_left  <= 3'b000;
      load_a_right <= 3'b000;
      load_b_left  <= 3'b000;
      load_b_right <= 3'b000;
    end else begin
      load_a_left  <= {load_a_left[1:0], stage.fetch_left && fetch_a};
      load_a_right <= {load_a_right[1:0], stage.fetch_right && fetch_a};
      load_b_left  <= {load_b_left[1:0], fetch_b_left};
      load_b_right <= {load_b_right[1:0], fetch_b_right};
    end
  end

  always_ff @(posedge clk) begin
    zero_a_left_pipe  <= {zero_a_left_pipe[1:0], stage.zero_left};
    zero_a_right_pipe <= {zero_a_right_pipe[1:0], stage.zero_right};
    zero_b_left_pipe  <= {zero_b_left_pipe[1:0], zero_b_left};
    zero_b_right_pipe <= {zero_b_right_pipe[1:0], zero_b_right};
  end

  // READERS
  // The pixel select is decoded to one-hot a cycle ahead, so the wide
  // multiplexers of the four readers start at a flop.
  logic [15:0] pick;
  logic [7:0]  pixel_a_left;
  logic [7:0]  pixel_a_right;
  logic [7:0]  pixel_b_left;
  logic [7:0]  pixel_b_right;

  always_ff @(posedge clk) begin
    pick <= 16'd1 << command_in.column_low;
  end

  sde_lb_reader u_reader_a_left (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (stage.flush),
    .load       (load_a_left[2]),
    .load_zero  (zero_a_left_pipe[2]),
    .load_data  (left_data),
    .slot       (stage.slot),
    .active     (slot_active_a),
    .pick       (pick),
    .drop       (drop_a_left),
    .pixel      (pixel_a_left)
  );

  sde_lb_reader u_reader_a_right (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (stage.flush),
    .load       (load_a_right[2]),
    .load_zero  (zero_a_right_pipe[2]),
    .load_data  (right_data),
    .slot       (stage.slot),
    .active     (slot_active_a),
    .pick       (pick),
    .drop       (drop_a_right),
    .pixel      (pixel_a_right)
  );

  sde_lb_reader u_reader_b_left (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (stage.flush),
    .load       (load_b_left[2]),
    .load_zero  (zero_b_left_pipe[2]),
    .load_data  (left_data),
    .slot       (stage.slot),
    .active     (slot_active_b),
    .pick       (pick),
    .drop       (drop_b_left),
    .pixel      (pixel_b_left)
  );

  sde_lb_reader u_reader_b_right (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (stage.flush),
    .load       (load_b_right[2]),
    .load_zero  (zero_b_right_pipe[2]),
    .load_data  (right_data),
    .slot       (stage.slot),
    .active     (slot_active_b),
    .pick       (pick),
    .drop       (drop_b_right),
    .pixel      (pixel_b_right)
  );

  // PIXELS
  logic       pixel_slot;
  logic       pixel_centre;
  logic [7:0] taken_a_left;
  logic [7:0] taken_a_right;
  logic [7:0] taken_b_left;
  logic [7:0] taken_b_right;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pixel_slot <= 1'b0;
    else
      pixel_slot <= stage.slot;
  end

  always_ff @(posedge clk) begin
    if (stage.slot) begin
      taken_a_left  <= pixel_a_left;
      taken_a_right <= pixel_a_right;
      taken_b_left  <= pixel_b_left;
      taken_b_right <= pixel_b_right;
      pixel_centre  <= slot_centre;
    end
  end

  // PAIR SUMS
  // Both roles of an eye are added before the chain stage, so the chain adds one
  // operand. The centre row is never in role b.
  logic       sum_slot;
  logic       sum_centre;
  logic [8:0] pair_left;
  logic [8:0] pair_right;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_slot <= 1'b0;
    else
      sum_slot <= pixel_slot;
  end

  always_ff @(posedge clk) begin
    if (pixel_slot) begin
      pair_left  <= 9'(taken_a_left) + 9'(taken_b_left);
      pair_right <= 9'(taken_a_right) + 9'(taken_b_right);
      sum_centre <= pixel_centre;
    end
  end

  // VERTICAL-SUM STAGES
  // Every pair forms the sums of a slot at the same distance from its command
  // stage, so the chain stays aligned with the commands one pair apart. The
  // low six bits are added first and their carry goes to the high half in the
  // next cycle, so each chain stage has a 6-bit carry path.
  logic       high_slot;
  logic       carry_left;
  logic       carry_right;
  logic [2:0] high_pair_left;
  logic [2:0] high_pair_right;

  always_ff @(posedge clk) begin
    if (!rst_n)
      high_slot <= 1'b0;
    else
      high_slot <= sum_slot;
  end

  always_ff @(posedge clk) begin
    if (sum_slot) begin
      {carry_left, column_out.low_left}   <= 7'(column_in.low_left) + 7'(pair_left[5:0]);
      {carry_right, column_out.low_right} <= 7'(column_in.low_right) + 7'(pair_right[5:0]);
      high_pair_left                      <= pair_left[8:6];
      high_pair_right                     <= pair_right[8:6];
      column_out.centre_left              <= sum_centre ? pair_left[7:0] : column_in.centre_left;
      column_out.centre_right             <= sum_centre ? pair_right[7:0] : column_in.centre_right;
    end
  end

  always_ff @(posedge clk) begin
    if (high_slot) begin
      column_out.high_left  <= column_in.high_left + 6'(high_pair_left) + 6'(carry_left);
      column_out.high_right <= column_in.high_right + 6'(high_pair_right) + 6'(carry_right);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (32'(write_hit) + 32'(read_a_left) + 32'(read_b_left) <= 1)
        else $error("%m: left macro port conflict");
      assert (32'(write_hit) + 32'(read_a_right) + 32'(read_b_right) <= 1)
        else $error("%m: right macro port conflict");
    end
  end

endmodule
