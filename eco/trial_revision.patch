--- a/rtl/helena_vce.sv
+++ b/rtl/helena_vce.sv
@@ -2,7 +2,7 @@
   import vce_pkg::*;
 #(
   parameter int SD_ENTRIES = 24,
-  parameter logic [3:0] METAL_REVISION = 4'd0
+  parameter logic [3:0] METAL_REVISION = 4'd1
 ) (
   input  logic        core_clk,
   input  logic        rx_clk,
