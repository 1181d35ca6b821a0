Reset CTRL.lane_en to 0x00, and judge the lane's occupancy assertion again only when blk_ready rises with 12 or fewer entries
diff -ru a/rtl/lane_ebuf.sv b/rtl/lane_ebuf.sv
--- a/rtl/lane_ebuf.sv
+++ b/rtl/lane_ebuf.sv
@@ -185,8 +185,10 @@
 
   // Hold the buffer to 12 entries while the top starts the lane in time, at most 35 cycles after blk_ready (7 for
   // the scheduler and 28 for a single hold). A lane left waiting longer, such as one whose lane_en bit is cleared,
-  // fills its buffer and goes down, so it is judged again only once its buffer is back within the bound.
+  // fills its buffer and may go down. Its backlog still grows while the filter reads the late block, so it is judged
+  // again only when blk_ready next rises with the buffer back within the bound.
   logic [5:0] ready_wait = '0;
+  logic       ready_seen = 1'b0;
   logic       served = 1'b1;
 
   always_ff @(posedge core_clk) begin
@@ -195,9 +197,10 @@
     else if (ready_wait != '1)
       ready_wait <= ready_wait + 6'd1;
 
+    ready_seen <= blk_ready;
     if (ready_wait > 6'd35)
       served <= 1'b0;
-    else if (occupancy_core <= 5'd12)
+    else if (blk_ready && !ready_seen && occupancy_core <= 5'd12)
       served <= 1'b1;
   end
 
diff -ru a/rtl/top_ahb.sv b/rtl/top_ahb.sv
--- a/rtl/top_ahb.sv
+++ b/rtl/top_ahb.sv
@@ -303,7 +303,7 @@
       ctrl_last <= 1'b0;
       ctrl_adapt <= 1'b0;
       ctrl_step <= STEP_RESET;
-      ctrl_lane_en <= '1;
+      ctrl_lane_en <= '0;
       sticky <= '0;
       tap_sel <= '0;
       tap_wi <= '0;
