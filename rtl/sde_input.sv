// Input stage of the line buffer: skid buffer, frame protocol, pixel packing and row writer.
module sde_input
  import sde_lb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,       // copy of rst_n for the port
  input  logic         scan_en,
  input  logic         clear,
  input  logic         clear_next,
  input  logic         hold_next,
  input  logic [3:0]   phase,

  // PIXEL INPUT
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [15:0]  pix_data,
  input  logic         pix_sof,
  input  logic         pix_eol,
  input  logic         pix_eof,

  // CONFIGURATION
  input  logic         cfg_enable,
  input  logic [7:0]   cfg_width,
  input  logic [3:0]   cfg_base,
  input  logic [7:0]   cfg_tau,

  // STATUS
  output logic         st_err_eol,
  output logic         st_err_sof,
  output logic         st_frame_done,
  output logic         st_wait_sof,
  output logic         busy,

  // FRAME AT THE HEAD OF THE QUEUE
  output logic         frame_valid,
  output logic [7:0]   frame_width,
  output logic [3:0]   frame_base,
  output logic [7:0]   frame_tau,
  output logic         frame_ended,
  output logic [6:0]   frame_last_row,
  input  logic         frame_pop,

  // READ PROGRESS
  input  logic [6:0]   seq_row,
  input  logic [7:0]   seq_fetch_left,
  input  logic [7:0]   seq_fetch_right,

  // WRITE PROGRESS
  output logic [6:0]   write_row,
  output logic [7:0]   write_words,

  // WRITE BROADCAST
  output logic         write_valid,
  output logic [7:0]   write_select,     // one bit per macro pair
  output logic [7:0]   write_address,
  output logic [1:0][127:0] write_data_left,   // one copy per half of the strip
  output logic [1:0][127:0] write_data_right
);

  logic take;

  // SKID BUFFER
  logic [18:0] skid_head;
  logic [18:0] skid_tail;
  logic [1:0]  skid_count;
  logic        push;

  logic [1:0]  skid_count_next;
  logic        ready;

  assign pix_ready       = port_rst_n && ready;
  assign push            = pix_valid && pix_ready;
  assign skid_count_next = skid_count + 2'(push) - 2'(take);

  // FRAME AT THE PORT
  // A frame opens and closes at the edge that takes its pixel, with the ENABLE
  // that let pix_ready rise, and each taken pixel is classed there. Pixels that
  // wait in the skid buffer carry their class, so a change of ENABLE cannot
  // strand a frame whose first pixel is already inside. The port counts the
  // row's pixels itself, since the packing counters lag it by the skid.
  logic       port_frame;
  logic       port_frame_next;
  logic [3:0] port_pixel;
  logic [7:0] port_word;
  logic       port_word_last;
  logic       port_last;
  logic       port_open;
  logic       port_drop;
  logic       port_store;
  logic       port_end;
  logic [7:0] sof_width;
  logic [3:0] sof_base;
  logic [7:0] sof_tau;

  assign port_last       = port_pixel == 4'hF && port_word_last;
  assign port_open       = push && !port_frame && pix_sof;
  assign port_drop       = push && !port_frame && !pix_sof;
  assign port_store      = push && port_frame;
  assign port_end        = port_store && port_last && pix_eof;
  assign port_frame_next = !clear && (port_open || (port_frame && !port_end));

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      port_frame <= 1'b0;
    else
      port_frame <= port_frame_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      port_pixel <= 4'd0;
      port_word  <= 8'd0;
    end else if (port_open || port_store) begin
      port_pixel <= port_pixel + 4'd1;
      if (port_last) begin
        port_word <= 8'd0;
      end else if (port_pixel == 4'hF) begin
        port_word <= port_word + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || port_open)
      port_word_last <= 1'b0;
    else if (port_store && port_pixel == 4'hF)
      port_word_last <= !port_word_last && port_word + 8'd2 == sof_width;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      skid_count <= 2'd0;
    else
      skid_count <= skid_count_next;
  end

  // The port's ready is a register of its own, worked out from the next state,
  // to keep the path to the pin short.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= skid_count_next != 2'd2 && !hold_next && !clear_next && (port_frame_next || cfg_enable);
  end

  always_ff @(posedge clk) begin
    if (push && (skid_count == 2'd0 || take))
      skid_head <= {port_drop, port_open, pix_eof, pix_data};
    else if (take)
      skid_head <= skid_tail;
    if (push)
      skid_tail <= {port_drop, port_open, pix_eof, pix_data};
  end

  logic       have;
  logic [7:0] head_left;
  logic [7:0] head_right;
  logic       head_eof;
  logic       head_open;
  logic       head_drop;

  assign have       = skid_count != 2'd0;
  assign head_left  = skid_head[7:0];
  assign head_right = skid_head[15:8];
  assign head_eof   = skid_head[16];
  assign head_open  = skid_head[17];
  assign head_drop  = skid_head[18];

  // FRAME DESCRIPTORS
  // One entry for the frame being received and one for the frame whose last
  // rows are still produced. A third frame waits at its first pixel.
  logic [1:0] desc_valid;
  logic [1:0] desc_ended;
  logic [7:0] desc_width [2];
  logic [3:0] desc_base [2];
  logic [7:0] desc_tau [2];
  logic [6:0] desc_last_row [2];
  logic       receive_index;
  logic       produce_index;

  assign frame_valid    = desc_valid[produce_index];
  assign frame_width    = desc_width[produce_index];
  assign frame_base     = desc_base[produce_index];
  assign frame_tau      = desc_tau[produce_index];
  assign frame_ended    = desc_ended[produce_index];
  assign frame_last_row = desc_last_row[produce_index];

  // PIXEL ACCEPTANCE
  logic [6:0] pack_row;
  logic [7:0] pack_word;
  logic [3:0] pack_pixel;
  logic       word_full;
  logic       word_last;
  logic       pixel_last;
  logic       guard_open;
  logic       pending_valid;
  logic       start_frame;
  logic       discard;
  logic       frame_pixel;
  logic       store;
  logic       frame_end;

  assign word_full     = pack_pixel == 4'hF;
  assign pixel_last    = word_full && word_last;

  assign start_frame   = have && !clear && head_open && !desc_valid[!receive_index] && guard_open;
  assign discard       = have && !clear && head_drop;
  assign frame_pixel   = have && !clear && !head_open && !head_drop && guard_open
                         && !(word_full && (pending_valid || write_valid));
  assign take          = start_frame || discard || frame_pixel;
  assign store         = start_frame || frame_pixel;
  assign frame_end     = frame_pixel && pixel_last && head_eof;

  // SHADOW REGISTERS
  // Settings are copied when the port opens a frame, and wait there until its
  // first pixel leaves the skid buffer.
  always_ff @(posedge clk) begin
    if (port_open) begin
      sof_width <= cfg_width < 8'd2 ? 8'd2 : (cfg_width > 8'd240 ? 8'd240 : cfg_width);
      sof_base  <= cfg_base > 4'd12 ? 4'd12 : cfg_base;
      sof_tau   <= cfg_tau;
    end
  end

  // FRAME PROTOCOL

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      desc_valid    <= 2'b00;
      desc_ended    <= 2'b00;
      receive_index <= 1'b1;
      produce_index <= 1'b0;
    end else begin
      if (start_frame) begin
        desc_valid[!receive_index]  <= 1'b1;
        desc_ended[!receive_index]  <= 1'b0;
        receive_index               <= !receive_index;
      end
      if (frame_end)
        desc_ended[receive_index] <= 1'b1;
      if (frame_pop) begin
        desc_valid[produce_index] <= 1'b0;
        produce_index             <= !produce_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_frame) begin
      desc_width[!receive_index] <= sof_width;
      desc_base[!receive_index]  <= sof_base;
      desc_tau[!receive_index]   <= sof_tau;
    end
    if (frame_end)
      desc_last_row[receive_index] <= pack_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_err_eol    <= 1'b0;
      st_err_sof    <= 1'b0;
      st_frame_done <= 1'b0;
    end else begin
      st_err_eol    <= port_open && (pix_eol || pix_eof)
                       || port_store && (pix_eol != port_last || (pix_eof && !port_last));
      st_err_sof    <= port_drop || (port_store && pix_sof);
      st_frame_done <= port_end;
    end
  end

  assign st_wait_sof = !port_frame;
  assign busy        = port_frame || pending_valid || desc_valid != 2'b00;

  // PACKING
  logic [119:0] pack_left;
  logic [119:0] pack_right;
  logic [127:0] pending_left;
  logic [127:0] pending_right;
  logic [6:0]   pending_row;
  logic [7:0]   pending_word;
  logic         pending_last;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pack_row   <= 7'd0;
      pack_word  <= 8'd0;
      pack_pixel <= 4'd0;
    end else if (store) begin
      pack_pixel <= pack_pixel + 4'd1;
      if (word_full && word_last) begin
        pack_word <= 8'd0;
        pack_row  <= pack_row + 7'd1;
      end else if (word_full) begin
        pack_word <= pack_word + 8'd1;
      end
    end
  end

  // The last word of a row is flagged as its predecessor is stored, so the
  // compare against the width stays out of the acceptance logic. A frame
  // starts on word 0 and is at least two words wide.
  always_ff @(posedge clk) begin
    if (!rst_n || clear || start_frame)
      word_last <= 1'b0;
    else if (store && word_full)
      word_last <= !word_last && pack_word + 8'd2 == desc_width[receive_index];
  end

  // The shift register loads with each stored pixel and the pending word with
  // each full one, each through its own clock gate.
  logic pack_clk;
  logic pending_clk;

  sde_icg u_pack_icg (
    .clk     (clk),
    .en      (store | ~rst_n),
    .test_en (scan_en),
    .gclk    (pack_clk)
  );

  sde_icg u_pending_icg (
    .clk     (clk),
    .en      ((store && word_full) | ~rst_n),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_left  <= {head_left, pack_left[119:8]};
    pack_right <= {head_right, pack_right[119:8]};
  end

  always_ff @(posedge pending_clk) begin
    pending_left  <= {head_left, pack_left};
    pending_right <= {head_right, pack_right};
    pending_row   <= pack_row;
    pending_word  <= pack_word;
    pending_last  <= word_last;
  end

  // WRITE ISSUE
  // The pending word is not reloaded until the cycle after the write command.
  logic issue;

  assign issue = pending_valid && phase == WRITE_PHASE;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pending_valid <= 1'b0;
      write_valid   <= 1'b0;
      write_row     <= 7'd0;
      write_words   <= 8'd0;
    end else begin
      write_valid <= issue;
      if (store && word_full)
        pending_valid <= 1'b1;
      else if (issue)
        pending_valid <= 1'b0;
      if (issue && pending_last) begin
        write_row   <= pending_row + 7'd1;
        write_words <= 8'd0;
      end else if (issue) begin
        write_words <= pending_word + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      write_select  <= 8'b1 << pending_row[2:0];
      write_address <= row_address(pending_row) + pending_word;
    end
  end

  // WRITE DATA COPIES
  // Each half of the strip gets its own copy of the word, placed near its four
  // pairs, to keep the 128-bit bus off the long wire into the macros. A copy
  // loads with the write command and holds until the next one, well past the
  // macro's write one cycle after the port registers.
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic copy_clk;

    sde_icg u_copy_icg (
      .clk     (clk),
      .en      (write_valid | ~rst_n),
      .test_en (scan_en),
      .gclk    (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      write_data_left[copy]  <= pending_left;
      write_data_right[copy] <= pending_right;
    end
  end

  // GUARD
  // A word of row r lands on word w - 16 of row r - 8. Row r + 4 may be written
  // up to 16 words ahead of the slowest reader of the row being read, and row
  // r + 5 in its first 16 words, which no row occupies. Rows that have left the
  // window are paced alike, which keeps every input row as long as an output
  // row.
  //
  // The readers' progress is taken a cycle late. Reader words only grow within
  // a row and every word is free again once the readers move to the next row,
  // so an older view can only close the guard early, never open it.
  logic [6:0] reader_row;
  logic [7:0] reader_words;     // words of the row that both readers have fetched
  logic [7:0] reader_width;
  logic [7:0] right_words;

  assign right_words = seq_fetch_right > 8'(frame_base) ? seq_fetch_right - 8'(frame_base) : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      reader_row   <= 7'd0;
      reader_words <= 8'd0;
    end else begin
      reader_row   <= seq_row;
      reader_words <= seq_fetch_left < right_words ? seq_fetch_left : right_words;
    end
  end

  always_ff @(posedge clk) begin
    reader_width <= frame_width;
  end

  function automatic logic word_free(
    input logic [6:0] target_row,
    input logic [7:0] target_word
  );
    logic [6:0] ahead;
    logic [7:0] older_word;
    logic       older_read;

    ahead      = target_row - reader_row;
    older_word = target_word - 8'd16;
    older_read = target_word < 8'd16 || older_word >= reader_width || older_word < reader_words;
    case (ahead)
      7'd0, 7'd1, 7'd2, 7'd3: word_free = 1'b1;
      7'd4:                   word_free = older_read;
      7'd5:                   word_free = target_word < 8'd16;
      default:                word_free = 1'b0;
    endcase
  endfunction

  // Look one word ahead, so the registered result is ready when the word changes.
  logic [6:0] next_row;
  logic [7:0] next_word;
  logic       free_now;
  logic       free_next;

  assign next_row  = word_last ? pack_row + 7'd1 : pack_row;
  assign next_word = word_last ? 8'd0 : pack_word + 8'd1;
  assign free_now  = word_free(pack_row, pack_word);
  assign free_next = word_free(next_row, next_word);

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      guard_open <= 1'b0;
    else
      guard_open <= store && word_full ? free_next : free_now;
  end

endmodule
