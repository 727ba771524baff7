--- a/rtl/suhl_sde.sv
+++ b/rtl/suhl_sde.sv
@@ -54,7 +54,7 @@
   output logic [15:0] scan_out
 );
 
-  localparam logic [3:0] REVISION = 4'd2;  // release 1.1
+  localparam logic [3:0] REVISION = 4'd3;  // release 1.1, metal revision rev3
 
   // RESETS AND REGISTER CLOCK
   logic       core_rst_n;
