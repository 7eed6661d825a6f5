deliberate test bug: PASS_BURSTS resets to 2 instead of 3

--- a/rtl/top/top_registers.sv
+++ b/rtl/top/top_registers.sv
@@ -142,7 +142,7 @@
     // PASS_BURSTS is kept as written after clamping to 2 to 4, and VOTE_BURSTS as one bit, set for 4
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            pass_bursts <= 3'd3;
+            pass_bursts <= 3'd2;
             vote_all <= 1'b0;
         end else if (write && reg_addr == COINCIDENCE) begin
             pass_bursts <= 3'(clamp(13'(reg_wdata[2:0]), 13'd2, 13'd4));
