--- a/rtl/suhl_sde.sv
+++ b/rtl/suhl_sde.sv
@@ -54,7 +54,7 @@
   output logic [15:0] scan_out
 );
 
-  localparam logic [3:0] REVISION = 4'd3;  // release 1.2
+  localparam logic [3:0] REVISION = 4'd4;  // release 1.2, metal revision rev4
 
   // RESETS AND REGISTER CLOCK
   logic       core_rst_n;
