// Command and column types shared by the line-buffer modules.
package sde_lb_pkg;

  // SLOT SCHEDULE
  // Reads reach the macros of pair m three to eleven cycles after the decision
  // and writes two cycles after it, so the write phase sits where no read of any
  // pair can arrive.
  localparam logic [3:0] READ_PHASE  = 4'd0;
  localparam logic [3:0] WRITE_PHASE = 4'd13;

  // COMMAND CHAIN
  typedef struct packed {
    logic       slot;
    logic [3:0] column_low;     // pixel of the head words that the slot takes
    logic       word_end;       // column_low is 15, decoded ahead for the word registers
    logic       column_first;   // X = 0
    logic       fetch_left;
    logic       zero_left;      // word outside the row, load zeros without a read
    logic [7:0] word_left;
    logic       fetch_right;
    logic       zero_right;
    logic [7:0] word_right;
    logic       row_start;
    logic [6:0] row;            // running row count of the centre row
    logic [8:0] mask;           // window rows inside the frame, bit 0 is row - 4
    logic       flush;
  } command_t;

  // VERTICAL SUMS
  // Each 12-bit sum is added in two halves, and the high halves trail the rest
  // of the column by one cycle.
  typedef struct packed {
    logic [5:0] high_left;
    logic [5:0] high_right;
    logic [5:0] low_left;
    logic [5:0] low_right;
    logic [7:0] centre_left;
    logic [7:0] centre_right;
  } column_t;

  // ROW PLACEMENT
  // Each reuse of a macro moves the row start down by 16 words.
  function automatic logic [7:0] row_address(input logic [6:0] row);
    return {4'd0 - row[6:3], 4'd0};
  endfunction

endpackage
