// Metal-programmable revision, one pair of tie cells a bit.
module sde_rev #(
  parameter logic [3:0] REVISION = 4'd2
) (
  output logic [3:0] rev
);

  // Each bit has both ties, so that a metal change can move the bit from one
  // to the other. The keep attributes stop synthesis from folding the value
  // into its readers or dropping the tie that is not used.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_R u_high (.H (high));
    (* keep *) TIELOx1_ASAP7_75t_R u_low  (.L (low));

    assign rev[bit_index] = REVISION[bit_index] ? high : low;
  end

endmodule
