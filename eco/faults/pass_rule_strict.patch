deliberate test bug: the pass rule needs more bursts than PASS_BURSTS (>= turned into >): 2 acts as 3, 3 as 4, and 4 never passes

--- a/rtl/top/coincidence_engine.sv
+++ b/rtl/top/coincidence_engine.sv
@@ -430,11 +430,11 @@
                       || (seen[1] && seen[2] && seen[3]);
             four_seen = &seen;
             if (run_pass_two) begin
-                passes_next[b] = centre && two_seen;
+                passes_next[b] = centre && three_seen;
             end else if (run_pass_four) begin
-                passes_next[b] = centre && four_seen;
+                passes_next[b] = 1'b0;
             end else begin
-                passes_next[b] = centre && three_seen;
+                passes_next[b] = centre && four_seen;
             end
         end
         evaluate = pipe_valid[3] && accept_index != 13'd0;
