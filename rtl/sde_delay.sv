// Shift register that advances only on a slot, used for the right-eye delay sections.
module sde_delay #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 9
) (
  input  logic             clk,
  input  logic             shift,
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout
);

  for (genvar i = 0; i < DEPTH; i++) begin : g_tap
    logic [WIDTH-1:0] data;

    if (i == 0) begin : g_first
      always_ff @(posedge clk) begin
        if (shift) begin
          data <= din;
        end
      end
    end else begin : g_next
      always_ff @(posedge clk) begin
        if (shift) begin
          data <= g_tap[i-1].data;
        end
      end
    end
  end

  assign dout = g_tap[DEPTH-1].data;

endmodule
