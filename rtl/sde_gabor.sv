// Even and odd 17-tap Gabor filters of one eye, folded by symmetry.
module sde_gabor (
  input  logic              clk,
  input  logic              in_valid,        // stage 5
  input  logic              row_start,       // stage 5, slot X = 0
  input  logic signed [8:0] diff,            // from stage 5
  input  logic              filter_inside,   // stage 5
  output logic signed [8:0] c_out,           // stage 10, C of column p - 15
  output logic signed [8:0] s_out            // stage 10, S
);

  // DIFFERENCE LINE
  // Entry k holds the difference k-1 columns before the newest one. The filter
  // is centred on entry 12, and entries 1 to 3 only delay the result to its slot.
  logic [20:1][8:0] diff_line;
  logic             inside_6;

  // The first row slot zeroes the four columns before the row. After a reset
  // or an aborted row they hold stale values that the first windows would read.
  always_ff @(posedge clk) begin
    inside_6 <= filter_inside;
    if (in_valid) begin
      diff_line[1]    <= diff;
      diff_line[5:2]  <= row_start ? '0 : diff_line[4:1];
      diff_line[20:6] <= diff_line[19:5];
    end
  end

  function automatic logic signed [9:0] tap(input int index);
    return 10'($signed(diff_line[index]));
  endfunction

  // STAGE 7: fold
  // Even pairs add the columns at x+i and x-i, odd pairs take x-i minus x+i.
  // Both have the same lowest bit, so odd pairs 1, 3, 5 and 7 keep only their
  // upper bits and borrow bit 0 from the even pair.
  logic signed [8:0] centre_tap;
  logic signed [9:0] even_pair_1, even_pair_3, even_pair_4, even_pair_5, even_pair_7, even_pair_8;
  logic signed [9:0] odd_pair_2, odd_pair_6;
  logic [9:1]        odd_upper_1, odd_upper_3, odd_upper_5, odd_upper_7;
  logic [9:0]        odd_full_1, odd_full_3, odd_full_5, odd_full_7;
  logic              inside_7;

  assign odd_full_1 = tap(13) - tap(11);
  assign odd_full_3 = tap(15) - tap(9);
  assign odd_full_5 = tap(17) - tap(7);
  assign odd_full_7 = tap(19) - tap(5);

  always_ff @(posedge clk) begin
    centre_tap  <= $signed(diff_line[12]);
    even_pair_1 <= tap(11) + tap(13);
    even_pair_3 <= tap(9)  + tap(15);
    even_pair_4 <= tap(8)  + tap(16);
    even_pair_5 <= tap(7)  + tap(17);
    even_pair_7 <= tap(5)  + tap(19);
    even_pair_8 <= tap(4)  + tap(20);
    odd_pair_2  <= tap(14) - tap(10);
    odd_pair_6  <= tap(18) - tap(6);
    odd_upper_1 <= odd_full_1[9:1];
    odd_upper_3 <= odd_full_3[9:1];
    odd_upper_5 <= odd_full_5[9:1];
    odd_upper_7 <= odd_full_7[9:1];
    inside_7    <= inside_6;
  end

  // STAGE 8: coefficient products as shift-adds, four groups per filter
  // CE 64, 43, -26, -24, -9, 2, 1 and SO 43, 50, 26, -9, -7, -2 by the odd pairs.
  // Groups whose coefficients are all even are kept at half weight, so that
  // no register holds a bit that is always 0. Two odd groups have the lowest
  // bit of an even group and store only their upper bits. The rounding
  // constant 128 rides in a small group.
  logic signed [15:0] centre, e1, e3, e4, e5, e7, e8;
  logic signed [15:0] o1, o2, o3, o5, o6, o7;
  logic signed [15:0] even_43_8, even_far_8, odd_43;
  logic signed [14:0] even_half_8, odd_half_8;
  logic signed [13:0] odd_middle_half, odd_far_8;
  logic [15:1]        odd_43_upper_8;
  logic [13:1]        odd_middle_half_upper_8;
  logic signed [11:0] even_tail_8;
  logic               inside_8;

  assign centre = 16'(centre_tap);
  assign e1 = 16'(even_pair_1);
  assign e3 = 16'(even_pair_3);
  assign e4 = 16'(even_pair_4);
  assign e5 = 16'(even_pair_5);
  assign e7 = 16'(even_pair_7);
  assign e8 = 16'(even_pair_8);
  assign o1 = 16'($signed({odd_upper_1, even_pair_1[0]}));
  assign o2 = 16'(odd_pair_2);
  assign o3 = 16'($signed({odd_upper_3, even_pair_3[0]}));
  assign o5 = 16'($signed({odd_upper_5, even_pair_5[0]}));
  assign o6 = 16'(odd_pair_6);
  assign o7 = 16'($signed({odd_upper_7, even_pair_7[0]}));

  assign odd_43          = (o1 <<< 5) + (o1 <<< 3) + (o1 <<< 1) + o1;
  assign odd_middle_half = 14'((o3 <<< 3) + (o3 <<< 2) + o3 + 16'sd64);

  always_ff @(posedge clk) begin
    even_43_8               <= (e1 <<< 5) + (e1 <<< 3) + (e1 <<< 1) + e1;
    even_half_8             <= 15'((centre <<< 5) - (e3 <<< 3) - (e3 <<< 2) - e3);
    even_far_8              <= - (e4 <<< 4) - (e4 <<< 3) - (e5 <<< 3) - e5;
    even_tail_8             <= 12'((e7 <<< 1) + e8 + 16'sd128);
    odd_43_upper_8          <= odd_43[15:1];
    odd_half_8              <= 15'((o2 <<< 4) + (o2 <<< 3) + o2 - o7);
    odd_middle_half_upper_8 <= odd_middle_half[13:1];
    odd_far_8               <= 14'(- (o5 <<< 3) - o5 - (o6 <<< 3) + o6);
    inside_8                <= inside_7;
  end

  // STAGE 9: pair sums
  logic signed [17:0] even_near_9, even_far_9, odd_near_9, odd_far_9;
  logic               inside_9;

  always_ff @(posedge clk) begin
    even_near_9 <= 18'(even_43_8) + (18'(even_half_8) <<< 1);
    even_far_9  <= 18'(even_far_8) + 18'(even_tail_8);
    odd_near_9  <= 18'($signed({odd_43_upper_8, even_43_8[0]})) + (18'(odd_half_8) <<< 1);
    odd_far_9   <= (18'($signed({odd_middle_half_upper_8, even_half_8[0]})) <<< 1) + 18'(odd_far_8);
    inside_9    <= inside_8;
  end

  // STAGE 10: filter sums plus 128, scaled, saturated and masked
  function automatic logic signed [8:0] saturate(input logic signed [17:0] rounded);
    logic signed [9:0] scaled;
    scaled = rounded[17:8];
    if (scaled > 10'sd255)
      return 9'sd255;
    else if (scaled < -10'sd255)
      return -9'sd255;
    else
      return scaled[8:0];
  endfunction

  always_ff @(posedge clk) begin
    c_out <= inside_9 ? saturate(even_near_9 + even_far_9) : 9'sd0;
    s_out <= inside_9 ? saturate(odd_near_9 + odd_far_9) : 9'sd0;
  end

endmodule
