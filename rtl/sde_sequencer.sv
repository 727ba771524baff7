// Row sequencer of the line buffer: output rows, read schedule, column slots and column stream.
module sde_sequencer
  import sde_lb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        hold,
  output logic [3:0]  phase,

  // FRAME AT THE HEAD OF THE QUEUE
  input  logic        frame_valid,
  input  logic [7:0]  frame_width,
  input  logic [3:0]  frame_base,
  input  logic [7:0]  frame_tau,
  input  logic        frame_ended,
  input  logic [6:0]  frame_last_row,
  output logic        frame_pop,

  // WRITE PROGRESS
  input  logic [6:0]  write_row,
  input  logic [7:0]  write_words,

  // READ PROGRESS
  output logic [6:0]  row,
  output logic [7:0]  fetch_left,
  output logic [7:0]  fetch_right,

  // CREDITS, BIST AND STATUS
  input  logic        credit_ok,
  output logic        credit_take,
  output logic        seq_idle,
  input  logic        input_busy,
  input  logic        chain_busy,
  output logic        busy,

  // COMMAND CHAIN
  output command_t    command,
  input  command_t    chain_end,
  input  column_t     chain_column,

  // COLUMN STREAM
  output logic        col_valid,
  output logic [12:0] col_x,
  output logic [7:0]  col_width,
  output logic [3:0]  col_base,
  output logic [7:0]  col_tau,
  output logic        col_row_first,
  output logic        col_row_last,
  output logic [3:0]  col_nrows,
  output logic [11:0] col_sum_l,
  output logic [7:0]  col_pix_l,
  output logic [11:0] col_sum_r,
  output logic [7:0]  col_pix_r
);

  // SLOT PHASE
  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= 4'd0;
    else
      phase <= phase + 4'd1;
  end

  // FETCH ROW
  // The fetch side starts row + 1 as soon as every word of the row is fetched,
  // while the slot side still takes the last columns of the row. The readers
  // then hold the first words of the next row in time for its first slot.
  logic       fetching;
  logic       settled;         // fetching for more than one cycle
  logic [2:0] rows_above;      // rows of the frame above row, up to 4
  logic [6:0] newest_row;      // newest window row inside the frame
  logic       fetch_last;      // row is the last of its frame
  logic [7:0] fetch_width;
  logic [3:0] fetch_base;
  logic       fetch_done;

  // ROW START
  // A row starts once the rows through row + 3 are written, or the frame has
  // ended, so its window is known. Its reads then wait word by word.
  logic       pending;          // a started row that the slot side has not taken
  logic [6:0] written_ahead;
  logic [6:0] rows_below;
  logic       start;
  logic [2:0] newest_next;
  logic [8:0] mask_next;

  assign written_ahead = write_row - row;
  assign rows_below    = frame_last_row - row;
  assign start         = !fetching && !pending && frame_valid && !hold && !clear
                         && (frame_ended || written_ahead inside {[7'd4 : 7'd63]});
  assign newest_next   = frame_ended && rows_below < 7'd4 ? rows_below[2:0] : 3'd4;

  always_comb begin
    for (int j = 0; j < 4; j++)
      mask_next[j] = rows_above >= 3'(4 - j);
    mask_next[4] = 1'b1;
    for (int j = 1; j <= 4; j++)
      mask_next[4 + j] = newest_next >= 3'(j);
  end

  // SLOTS
  logic        running;
  logic [12:0] column;
  logic [12:0] last_column;
  logic        take;
  logic        go;
  logic        word_end;
  logic        row_end;

  logic [1:0]  words_left;       // words the left readers hold for the slots
  logic [1:0]  words_right;
  logic [3:0]  flight_left;      // fetches on their way to the readers
  logic [3:0]  flight_right;

  assign go       = running && !hold && !clear && credit_ok && words_left != 2'd0 && words_right != 2'd0;
  assign word_end = column[3:0] == 4'hF;
  assign row_end  = go && column == last_column;
  assign take     = pending && !clear && (!running || row_end);

  // FETCH AVAILABILITY
  // Worked out one cycle ahead of the read phase from registered progress. The
  // next word K may be fetched once it is written, or at once if it lies
  // outside the row.
  logic              available_left;
  logic              available_right;
  logic              zero_left;
  logic              zero_right;
  logic [7:0]        word_left;
  logic [7:0]        word_right;
  logic signed [9:0] right_index;       // fetch_right - BASE, counted alongside
  logic [6:0]        newest_gap;
  logic              newest_done;
  logic              newest_open;
  logic              zero_left_next;
  logic              zero_right_next;

  assign newest_gap      = write_row - newest_row;
  assign newest_done     = newest_gap != 7'd0 && !newest_gap[6];
  assign newest_open     = newest_gap == 7'd0;
  assign zero_left_next  = fetch_left >= fetch_width;
  assign zero_right_next = right_index < 0 || right_index >= $signed({2'b00, fetch_width});

  always_ff @(posedge clk) begin
    available_left  <= fetch_left <= fetch_width
                       && (zero_left_next || newest_done || (newest_open && fetch_left < write_words));
    available_right <= fetch_right <= fetch_width
                       && (zero_right_next || newest_done || (newest_open && right_index < $signed({2'b00, write_words})));
    zero_left       <= zero_left_next;
    zero_right      <= zero_right_next;
    word_left       <= fetch_left;
    word_right      <= right_index[7:0];
    fetch_done      <= fetch_left > fetch_width && fetch_right > fetch_width;
  end

  // FETCHES
  // Both eyes fetch words K = 0 .. WIDTH of the row, the right eye at word K - BASE.
  logic fetch_time;
  logic fetch_go_left;
  logic fetch_go_right;
  logic fetch_end;

  assign fetch_time     = fetching && settled && !clear && phase == READ_PHASE;
  assign fetch_go_left  = fetch_time && available_left && words_left < 2'd2 && flight_left == 4'd0;
  assign fetch_go_right = fetch_time && available_right && words_right < 2'd2 && flight_right == 4'd0;
  assign fetch_end      = fetching && settled && !clear && fetch_done && !fetch_go_left && !fetch_go_right;
  assign frame_pop      = fetch_end && fetch_last;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      flight_left  <= 4'd0;
      flight_right <= 4'd0;
      words_left   <= 2'd0;
      words_right  <= 2'd0;
    end else begin
      flight_left  <= {flight_left[2:0], fetch_go_left};
      flight_right <= {flight_right[2:0], fetch_go_right};
      words_left   <= words_left + 2'(flight_left[3]) - 2'(go && word_end);
      words_right  <= words_right + 2'(flight_right[3]) - 2'(go && word_end);
    end
  end

  // FETCH CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fetching    <= 1'b0;
      settled     <= 1'b0;
      row         <= 7'd0;
      rows_above  <= 3'd0;
      fetch_left  <= 8'd0;
      fetch_right <= 8'd0;
      right_index <= 10'sd0;
    end else begin
      settled <= fetching && !fetch_end;
      if (start)
        fetching <= 1'b1;
      if (fetch_go_left)
        fetch_left <= fetch_left + 8'd1;
      if (fetch_go_right)
        fetch_right <= fetch_right + 8'd1;
      if (start)
        right_index <= -$signed({6'd0, frame_base});
      else if (fetch_go_right)
        right_index <= right_index + 10'sd1;
      if (fetch_end) begin
        fetching    <= 1'b0;
        row         <= row + 7'd1;
        fetch_left  <= 8'd0;
        fetch_right <= 8'd0;
        if (fetch_last)
          rows_above <= 3'd0;
        else if (rows_above != 3'd4)
          rows_above <= rows_above + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      newest_row  <= row + 7'(newest_next);
      fetch_last  <= frame_ended && rows_below == 7'd0;
      fetch_width <= frame_width;
      fetch_base  <= frame_base;
    end
  end

  // SLOT ROW
  // A started row waits in the pending registers until the slot side has
  // taken the last column of the row before it.
  logic [7:0]  pending_width;
  logic [3:0]  pending_base;
  logic [7:0]  pending_tau;
  logic        pending_first;
  logic        pending_last;
  logic [3:0]  pending_nrows;
  logic [7:0]  row_width;
  logic [3:0]  row_base;
  logic [7:0]  row_tau;
  logic        row_first;
  logic        row_last;
  logic [3:0]  row_nrows;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pending <= 1'b0;
      running <= 1'b0;
      column  <= 13'd0;
    end else begin
      if (start)
        pending <= 1'b1;
      else if (take)
        pending <= 1'b0;
      if (take) begin
        running <= 1'b1;
        column  <= 13'd0;
      end else if (row_end) begin
        running <= 1'b0;
        column  <= 13'd0;
      end else if (go) begin
        column <= column + 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pending_width <= frame_width;
      pending_base  <= frame_base;
      pending_tau   <= frame_tau;
      pending_first <= rows_above == 3'd0;
      pending_last  <= frame_ended && rows_below == 7'd0;
      pending_nrows <= 4'(rows_above) + 4'd1 + 4'(newest_next);
    end
    if (take) begin
      last_column <= {1'b0, pending_width, 4'hF};
      row_width   <= pending_width;
      row_base    <= pending_base;
      row_tau     <= pending_tau;
      row_first   <= pending_first;
      row_last    <= pending_last;
      row_nrows   <= pending_nrows;
    end
  end

  // COMMAND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command.slot        <= 1'b0;
      command.fetch_left  <= 1'b0;
      command.fetch_right <= 1'b0;
      command.row_start   <= 1'b0;
      command.flush       <= 1'b0;
    end else begin
      command.slot        <= go;
      command.fetch_left  <= fetch_go_left;
      command.fetch_right <= fetch_go_right;
      command.row_start   <= start;
      command.flush       <= clear;
    end
  end

  always_ff @(posedge clk) begin
    command.column_low   <= column[3:0];
    command.word_end     <= word_end;
    command.column_first <= column == 13'd0;
    command.zero_left    <= zero_left;
    command.word_left    <= word_left;
    command.zero_right   <= zero_right;
    command.word_right   <= word_right;
    command.row          <= row;
    command.mask         <= mask_next;
  end

  // COLUMN STREAM
  // Pair 0 holds the low halves of a slot's sums two cycles after its command
  // stage and the high halves one cycle later. The low halves and the centre
  // pixels wait one cycle here to meet them.
  logic [2:0] tail_slot;
  logic [2:0] tail_first;
  logic [5:0] low_left;
  logic [5:0] low_right;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_slot <= 3'b000;
      col_valid <= 1'b0;
    end else begin
      tail_slot <= {tail_slot[1:0], chain_end.slot};
      col_valid <= tail_slot[2];
    end
  end

  always_ff @(posedge clk) begin
    tail_first <= {tail_first[1:0], chain_end.column_first};
  end

  always_ff @(posedge clk) begin
    if (tail_slot[2]) begin
      low_left  <= chain_column.low_left;
      low_right <= chain_column.low_right;
      col_pix_l <= chain_column.centre_left;
      col_pix_r <= chain_column.centre_right;
    end
  end

  assign col_sum_l = {chain_column.high_left, low_left};
  assign col_sum_r = {chain_column.high_right, low_right};

  always_ff @(posedge clk) begin
    if (tail_slot[2] && tail_first[2]) begin
      col_x         <= 13'd0;
      col_width     <= row_width;
      col_base      <= row_base;
      col_tau       <= row_tau;
      col_row_first <= row_first;
      col_row_last  <= row_last;
      col_nrows     <= row_nrows;
    end else if (tail_slot[2]) begin
      col_x <= col_x + 13'd1;
    end
  end

  // CREDITS, BIST AND STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_take <= 1'b0;
      busy        <= 1'b0;
    end else begin
      credit_take <= go && column[12:4] != 9'd0;
      busy        <= input_busy || frame_valid || fetching || pending || running || chain_busy || tail_slot != 3'b000;
    end
  end

  assign seq_idle = hold;

endmodule
