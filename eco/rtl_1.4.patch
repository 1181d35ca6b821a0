STATUS bit 21, lanes joined: a core_clk register of (joined == lane_en) and lane_en not zero, cleared by the core reset (release 1.4)
diff -ru a/rtl/top_ahb.sv b/rtl/top_ahb.sv
--- a/rtl/top_ahb.sv
+++ b/rtl/top_ahb.sv
@@ -26,6 +26,7 @@
     output logic [3:0]       ctrl_step,
     output logic [LANES-1:0] ctrl_lane_en,
     input  logic [LANES-1:0] lane_up,
+    input  logic [LANES-1:0] joined,
     input  logic             sum_sync,
     input  logic             err_sync,
     input  logic             first_active,
@@ -212,6 +213,7 @@
   logic [TAP_W-1:0] tap_read_i;
   logic [TAP_W-1:0] tap_read_q;
   logic [31:0] status;
+  logic        lanes_joined;
 
   assign hs_rst_n = core_rst_n && hrst_core_n;
 
@@ -304,6 +306,7 @@
       ctrl_adapt <= 1'b0;
       ctrl_step <= STEP_RESET;
       ctrl_lane_en <= '0;
+      lanes_joined <= 1'b0;
       sticky <= '0;
       tap_sel <= '0;
       tap_wi <= '0;
@@ -311,6 +314,8 @@
       tap_read_i <= '0;
       tap_read_q <= '0;
     end else begin
+      // STATUS bit 21: every enabled lane has joined, and at least one is enabled (release 1.4)
+      lanes_joined <= (joined == ctrl_lane_en) && (ctrl_lane_en != '0);
       sticky <= (sticky & ~sticky_clear) | sticky_set;
       if (access && req_write) begin
         if (is_reg(req_addr, REG_CTRL[11:2])) begin
@@ -341,7 +346,7 @@
   assign tap_sub = tap_sel[6:3];
   assign tap_index = tap_sel[8];
 
-  assign status = {11'd0, last_block, last_active, first_active, err_sync, sum_sync, lane_up};
+  assign status = {10'd0, lanes_joined, last_block, last_active, first_active, err_sync, sum_sync, lane_up};
 
   // capture the read data before the acknowledge rises
   always_ff @(posedge core_clk) begin
diff -ru a/rtl/ulc_top.sv b/rtl/ulc_top.sv
--- a/rtl/ulc_top.sv
+++ b/rtl/ulc_top.sv
@@ -507,6 +507,7 @@
       .ctrl_step(ctrl_step),
       .ctrl_lane_en(ctrl_lane_en),
       .lane_up(lane_up),
+      .joined(joined),
       .sum_sync(sum_sync),
       .err_sync(err_sync),
       .first_active(first_active),
