deliberate test bug: the upper clamp end of VOTE_BURSTS moved: a written 5 to 7 clamps to 3 instead of 4

--- a/rtl/top/top_registers.sv
+++ b/rtl/top/top_registers.sv
@@ -146,7 +146,7 @@
             vote_all <= 1'b0;
         end else if (write && reg_addr == COINCIDENCE) begin
             pass_bursts <= 3'(clamp(13'(reg_wdata[2:0]), 13'd2, 13'd4));
-            vote_all <= reg_wdata[6:4] >= 3'd4;
+            vote_all <= reg_wdata[6:4] == 3'd4;
         end
     end
 
