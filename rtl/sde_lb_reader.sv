// Two-word read buffer that gives one pixel per slot.
module sde_lb_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         load,
  input  logic         load_zero,
  input  logic [127:0] load_data,
  input  logic         slot,
  input  logic         active,
  input  logic [15:0]  pick,          // one-hot pixel of the head word
  input  logic         drop,          // the slot takes the last pixel of the head word
  output logic [7:0]   pixel
);

  logic [127:0] head;
  logic [127:0] next;
  logic         head_valid;
  logic         next_valid;
  logic         head_zero;
  logic         next_zero;

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (drop) begin
      head_valid <= next_valid || load;
      next_valid <= next_valid && load;
    end else if (load) begin
      head_valid <= 1'b1;
      next_valid <= head_valid;
    end
  end

  // WORDS
  // The head word stays in place and the column's low bits pick the pixel, so
  // a word register changes only once per 16 slots. Each word register has a
  // clock gate of its own, enabled in exactly the cycles in which it loads.
  logic head_load;
  logic next_load;
  logic head_clk;
  logic next_clk;

  assign head_load = drop || (load && !head_valid);
  assign next_load = load && (drop ? next_valid : head_valid);

  sde_icg u_head_icg (
    .clk     (clk),
    .en      (head_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  sde_icg u_next_icg (
    .clk     (clk),
    .en      (next_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge head_clk) begin
    if (drop && next_valid) begin
      head      <= next;
      head_zero <= next_zero;
    end else begin
      head      <= load_data;
      head_zero <= load_zero;
    end
  end

  always_ff @(posedge next_clk) begin
    next      <= load_data;
    next_zero <= load_zero;
  end

  // PIXEL
  logic [7:0] picked;

  always_comb begin
    picked = 8'd0;
    for (int k = 0; k < 16; k++)
      picked = picked | (head[8 * k +: 8] & {8{pick[k]}});
  end

  assign pixel = active && !head_zero ? picked : 8'd0;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      assert (!(slot && active) || head_valid)
        else $error("%m: slot without a word");
      assert (!load || drop || !next_valid)
        else $error("%m: word loaded into a full buffer");
    end
  end

endmodule
