// Two-word read buffer that shifts out one pixel per slot.
module sde_lb_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         load,
  input  logic         load_zero,
  input  logic [127:0] load_data,
  input  logic         consume,
  input  logic         word_end,
  output logic [7:0]   pixel
);

  logic [127:0] head;
  logic [127:0] next;
  logic         head_valid;
  logic         next_valid;
  logic         head_zero;
  logic         next_zero;
  logic         drop;

  assign drop  = consume && word_end;
  assign pixel = head_zero ? 8'd0 : head[7:0];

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

  // HEAD WORD
  always_ff @(posedge clk) begin
    if (drop && next_valid) begin
      head      <= next;
      head_zero <= next_zero;
    end else if (drop || (load && !head_valid)) begin
      head      <= load_data;
      head_zero <= load_zero;
    end else if (consume) begin
      head      <= {8'd0, head[127:8]};
    end
  end

  // NEXT WORD
  always_ff @(posedge clk) begin
    if (load && (drop ? next_valid : head_valid)) begin
      next      <= load_data;
      next_zero <= load_zero;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      assert (!consume || head_valid)
        else $error("%m: slot without a word");
      assert (!load || drop || !next_valid)
        else $error("%m: word loaded into a full buffer");
    end
  end

endmodule
