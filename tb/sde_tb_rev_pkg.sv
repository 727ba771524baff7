package sde_tb_rev_pkg;

  // Expected revision, read in IDCODE bits 31 to 28 and ID bits 11 to 8. The
  // bench keeps its own copy, because the flat netlists have no parameter to
  // read, and a revision change moves this and the RTL's value together.
  localparam logic [3:0] REVISION = 4'd5;

endpackage
