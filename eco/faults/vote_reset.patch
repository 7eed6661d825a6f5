deliberate test bug: VOTE_BURSTS resets to 4 instead of 3

--- a/rtl/top/top_registers.sv
+++ b/rtl/top/top_registers.sv
@@ -143,7 +143,7 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             pass_bursts <= 3'd3;
-            vote_all <= 1'b0;
+            vote_all <= 1'b1;
         end else if (write && reg_addr == COINCIDENCE) begin
             pass_bursts <= 3'(clamp(13'(reg_wdata[2:0]), 13'd2, 13'd4));
             vote_all <= reg_wdata[6:4] >= 3'd4;
