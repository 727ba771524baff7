// Even and odd 17-tap Gabor filters of one eye, folded by symmetry.
module sde_gabor (
  input  logic              clk,
  input  logic              in_valid,        // stage 5
  input  logic              row_start,       // stage 5, slot X = 0
  input  logic signed [8:0] diff,            // from stage 5
  input  logic              filter_inside,   // stage 5
  output logic signed [8:0] c_out,           // from stage 9, C of column p - 15
  output logic signed [8:0] s_out            // from stage 9, S
);

  // DIFFERENCE LINE
  // Entry k holds the difference k-1 columns before the newest one. The filter
  // is centred on entry 12, and entries 1 to 3 only delay the result to its slot.
  logic [20:1][8:0] diff_line;

  // The first row slot zeroes the four columns before the row. After a reset
  // or an aborted row they hold stale values that the first windows would read.
  logic inside_6;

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
  logic signed [8:0] centre_tap;
  logic signed [9:0] even_pair_1, even_pair_3, even_pair_4, even_pair_5, even_pair_7, even_pair_8;
  logic signed [9:0] odd_pair_1, odd_pair_2, odd_pair_3, odd_pair_5, odd_pair_6, odd_pair_7;
  logic              inside_7;

  always_ff @(posedge clk) begin
    centre_tap  <= $signed(diff_line[12]);
    even_pair_1 <= tap(11) + tap(13);
    even_pair_3 <= tap(9)  + tap(15);
    even_pair_4 <= tap(8)  + tap(16);
    even_pair_5 <= tap(7)  + tap(17);
    even_pair_7 <= tap(5)  + tap(19);
    even_pair_8 <= tap(4)  + tap(20);
    odd_pair_1  <= tap(13) - tap(11);
    odd_pair_2  <= tap(14) - tap(10);
    odd_pair_3  <= tap(15) - tap(9);
    odd_pair_5  <= tap(17) - tap(7);
    odd_pair_6  <= tap(18) - tap(6);
    odd_pair_7  <= tap(19) - tap(5);
    inside_7    <= inside_6;
  end

  // STAGE 8: coefficient products as shift-adds, four groups per filter
  // CE 64, 43, -26, -24, -9, 2, 1 and SO 43, 50, 26, -9, -7, -2 by the odd pairs.
  // The rounding constant 128 rides in the smallest group.
  logic signed [17:0] centre, e1, e3, e4, e5, e7, e8;
  logic signed [17:0] o1, o2, o3, o5, o6, o7;
  logic signed [3:0][17:0] even_group_8, odd_group_8;
  logic               inside_8;

  assign centre = 18'(centre_tap);
  assign e1 = 18'(even_pair_1);
  assign e3 = 18'(even_pair_3);
  assign e4 = 18'(even_pair_4);
  assign e5 = 18'(even_pair_5);
  assign e7 = 18'(even_pair_7);
  assign e8 = 18'(even_pair_8);
  assign o1 = 18'(odd_pair_1);
  assign o2 = 18'(odd_pair_2);
  assign o3 = 18'(odd_pair_3);
  assign o5 = 18'(odd_pair_5);
  assign o6 = 18'(odd_pair_6);
  assign o7 = 18'(odd_pair_7);

  always_ff @(posedge clk) begin
    even_group_8[0] <= (e1 <<< 5) + (e1 <<< 3) + (e1 <<< 1) + e1;
    even_group_8[1] <= (centre <<< 6) - (e3 <<< 4) - (e3 <<< 3) - (e3 <<< 1);
    even_group_8[2] <= - (e4 <<< 4) - (e4 <<< 3) - (e5 <<< 3) - e5;
    even_group_8[3] <= (e7 <<< 1) + e8 + 18'sd128;
    odd_group_8[0]  <= (o1 <<< 5) + (o1 <<< 3) + (o1 <<< 1) + o1;
    odd_group_8[1]  <= (o2 <<< 5) + (o2 <<< 4) + (o2 <<< 1) - (o7 <<< 1);
    odd_group_8[2]  <= (o3 <<< 4) + (o3 <<< 3) + (o3 <<< 1) + 18'sd128;
    odd_group_8[3]  <= - (o5 <<< 3) - o5 - (o6 <<< 3) + o6;
    inside_8        <= inside_7;
  end

  // STAGE 9: filter sums plus 128
  logic signed [17:0] even_sum_9, odd_sum_9;
  logic               inside_9;

  always_ff @(posedge clk) begin
    even_sum_9 <= $signed(even_group_8[0]) + $signed(even_group_8[1])
                + $signed(even_group_8[2]) + $signed(even_group_8[3]);
    odd_sum_9  <= $signed(odd_group_8[0]) + $signed(odd_group_8[1])
                + $signed(odd_group_8[2]) + $signed(odd_group_8[3]);
    inside_9   <= inside_8;
  end

  // SCALE, SATURATE, MASK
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

  assign c_out = inside_9 ? saturate(even_sum_9) : 9'sd0;
  assign s_out = inside_9 ? saturate(odd_sum_9) : 9'sd0;

endmodule
