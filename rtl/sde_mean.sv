// Local mean removal over the 9x9 window of one eye.
module sde_mean (
  input  logic              clk,
  input  logic              in_valid,        // stage 1
  input  logic              row_start,       // stage 1, slot X = 0
  input  logic              window_full,     // stage 1, slot X >= 9
  input  logic [12:0]       x,               // stage 1
  input  logic [3:0]        base,            // stage 1, words between the eyes
  input  logic [7:0]        width,           // stage 1, words
  input  logic [11:0]       column_sum,      // stage 1
  input  logic [7:0]        pixel,           // stage 1
  input  logic [3:0]        nrows,           // stage 1
  output logic signed [8:0] diff,            // from stage 5, column p - 4
  output logic              filter_inside    // stage 5, column p - 15 lies in the row
);

  // RECIPROCAL TABLE
  // Indexed by {nr, nc}. Only nr 1..9 with nc 5..9 can reach a centre inside the row.
  function automatic logic [255:0][13:0] build_reciprocals();
    logic [255:0][13:0] table_values;
    table_values = '0;
    for (int rows = 1; rows <= 9; rows++)
      for (int columns = 5; columns <= 9; columns++)
        table_values[rows * 16 + columns] = 14'((131072 + rows * columns) / (2 * rows * columns));
    return table_values;
  endfunction

  localparam logic [255:0][13:0] RECIPROCAL = build_reciprocals();

  // WINDOW GEOMETRY
  // The eye reads column p = x - 16*base. Both b and W are whole words, so every
  // bound is a compare of the word number x[12:4] against base or width + base.
  logic [8:0] word;
  logic [8:0] end_word;
  logic [3:0] offset;
  logic       after_start, at_start, before_end, at_end;
  logic       centre_inside;
  logic       filter_inside_now;
  logic [3:0] column_count;

  assign word     = x[12:4];
  assign offset   = x[3:0];
  assign end_word = 9'(width) + 9'(base);

  assign after_start = word > 9'(base);
  assign at_start    = word == 9'(base);
  assign before_end  = word < end_word;
  assign at_end      = word == end_word;

  assign centre_inside     = (after_start || (at_start && offset >= 4'd4))
                          && (before_end || (at_end && offset <= 4'd3));
  assign filter_inside_now = (after_start || (at_start && offset == 4'd15))
                          && (before_end || (at_end && offset != 4'd15));

  always_comb begin
    if (at_start && !offset[3])
      column_count = 4'd5 + {2'b00, offset[1:0]};
    else if (at_end)
      column_count = 4'd8 - {2'b00, offset[1:0]};
    else
      column_count = 4'd9;
  end

  // COLUMN REGISTERS
  logic [8:0][11:0] sum_line;                // columns X-1 .. X-9
  logic [3:0][7:0]  pixel_line;              // columns X-1 .. X-4
  logic [14:0]      window_sum;              // columns X-8 .. X
  logic [11:0]      leaving_sum;
  logic [14:0]      kept_sum;

  assign leaving_sum = window_full ? sum_line[8] : 12'd0;
  assign kept_sum    = row_start ? 15'd0 : window_sum;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      sum_line   <= {sum_line[7:0], column_sum};
      pixel_line <= {pixel_line[2:0], pixel};
      window_sum <= kept_sum + 15'(column_sum) - 15'(leaving_sum);
    end
  end

  // STAGE 2
  logic [7:0] centre_2;
  logic [3:0] rows_2;
  logic [3:0] count_2;
  logic       centre_inside_2;
  logic       filter_inside_2;

  always_ff @(posedge clk) begin
    centre_2        <= pixel_line[3];
    rows_2          <= nrows;
    count_2         <= column_count;
    centre_inside_2 <= centre_inside;
    filter_inside_2 <= filter_inside_now;
  end

  // STAGE 3: reciprocal lookup
  logic [13:0] reciprocal_3;
  logic [14:0] sum_3;
  logic [7:0]  centre_3;
  logic        centre_inside_3;
  logic        filter_inside_3;

  always_ff @(posedge clk) begin
    reciprocal_3    <= RECIPROCAL[{rows_2, count_2}];
    sum_3           <= window_sum;
    centre_3        <= centre_2;
    centre_inside_3 <= centre_inside_2;
    filter_inside_3 <= filter_inside_2;
  end

  // STAGE 4: partial products, four bits of Q each
  logic [15:0]      reciprocal_padded;
  logic [3:0][18:0] partial_4;
  logic [7:0]       centre_4;
  logic             centre_inside_4;
  logic             filter_inside_4;

  assign reciprocal_padded = {2'b00, reciprocal_3};

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++)
      partial_4[part] <= sum_3 * reciprocal_padded[4 * part +: 4];
    centre_4        <= centre_3;
    centre_inside_4 <= centre_inside_3;
    filter_inside_4 <= filter_inside_3;
  end

  // STAGE 5: integer mean and rounding bit
  // Only floor(S*Q / 65536) and bit 15 are kept, because
  // P - ((S*Q + 32768) >> 16) = P - floor(S*Q / 65536) - bit 15 of S*Q.
  logic [23:0] product;
  logic [7:0]  mean_floor_5;
  logic        round_up_5;
  logic [7:0]  centre_5;
  logic        centre_inside_5;

  assign product = 24'(partial_4[0]) + (24'(partial_4[1]) << 4)
                 + (24'(partial_4[2]) << 8) + (24'(partial_4[3]) << 12);

  always_ff @(posedge clk) begin
    mean_floor_5    <= product[23:16];
    round_up_5      <= product[15];
    centre_5        <= centre_4;
    centre_inside_5 <= centre_inside_4;
    filter_inside   <= filter_inside_4;
  end

  // DIFFERENCE
  // Feeds the first column register of the filter line directly.
  logic signed [9:0] difference;

  assign difference = $signed({2'b00, centre_5}) - $signed({2'b00, mean_floor_5}) - $signed({9'd0, round_up_5});
  assign diff       = centre_inside_5 ? difference[8:0] : 9'sd0;

endmodule
