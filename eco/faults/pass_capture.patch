deliberate test bug: the pass rule uses PASS_BURSTS as it stands instead of the value taken at the start of the pass

--- a/rtl/top/coincidence_engine.sv
+++ b/rtl/top/coincidence_engine.sv
@@ -429,9 +429,9 @@
                       || (seen[0] && seen[2] && seen[3])
                       || (seen[1] && seen[2] && seen[3]);
             four_seen = &seen;
-            if (run_pass_two) begin
+            if (pass_bursts == 3'd2) begin
                 passes_next[b] = centre && two_seen;
-            end else if (run_pass_four) begin
+            end else if (pass_bursts == 3'd4) begin
                 passes_next[b] = centre && four_seen;
             end else begin
                 passes_next[b] = centre && three_seen;
