deliberate test bug: the lower clamp end of PASS_BURSTS moved from 2 to 1: a written 1 reads 1 (and acts as 3), 0 reads 1

--- a/rtl/top/top_registers.sv
+++ b/rtl/top/top_registers.sv
@@ -145,7 +145,7 @@
             pass_bursts <= 3'd3;
             vote_all <= 1'b0;
         end else if (write && reg_addr == COINCIDENCE) begin
-            pass_bursts <= 3'(clamp(13'(reg_wdata[2:0]), 13'd2, 13'd4));
+            pass_bursts <= 3'(clamp(13'(reg_wdata[2:0]), 13'd1, 13'd4));
             vote_all <= reg_wdata[6:4] >= 3'd4;
         end
     end
