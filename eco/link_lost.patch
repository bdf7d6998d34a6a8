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
--- a/rtl/vce_csr.sv
+++ b/rtl/vce_csr.sv
@@ -561,6 +561,23 @@
     end
   end
 
+  // Metal revision 1: STATUS bit 6 holds a counted loss of sync until a STATUS read completes
+  // without error. A loss counted in the clearing cycle keeps it set.
+  localparam int LOSS_OF_SYNC_COUNTER = 23;
+
+  logic link_lost;
+  logic status_read;
+
+  assign status_read = access_state == ACCESS_ACT && at_status && !plan_error;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      link_lost <= 1'b0;
+    end else begin
+      link_lost <= counter_event[LOSS_OF_SYNC_COUNTER] || (link_lost && !status_read);
+    end
+  end
+
   // Release 1.2: the metal revision comes from one tie cell a bit, so that a metal-only change
   // can step it by moving one connection
   logic [3:0] metal_revision;
@@ -582,7 +599,7 @@
     read_data = ({32{at_id}} & BLOCK_ID) |
                 ({32{at_revision}} & {16'd0, BASE_REVISION, 4'd0, metal_revision}) |
                 ({32{at_control}} & {31'd0, enable}) |
-                ({32{at_status}} & {26'd0, cmap_busy, rx_in_sync, link_up, port_state}) |
+                ({32{at_status}} & {25'd0, link_lost, cmap_busy, rx_in_sync, link_up, port_state}) |
                 ({32{at_frame_words}} & {22'd0, frame_words}) |
                 ({32{at_lp_config}} & {18'd0, lp_reserve, 5'd0, lp_channel}) |
                 ({32{at_sd_threshold}} & {16'd0, sd_threshold}) |
