deliberate test bug: the velocity rule needs more votes than VOTE_BURSTS (>= turned into >): 3 acts as 4, and 4 never resolves

--- a/rtl/top/velocity_resolver.sv
+++ b/rtl/top/velocity_resolver.sv
@@ -75,13 +75,9 @@
                 vote[4 * i + k] = filter_mask[k][predicted[i][k]];
             end
             if (vote_all) begin
-                hit[i] = remaining > 10'(i) && (&vote[4 * i +: 4]);
+                hit[i] = 1'b0;
             end else begin
-                hit[i] = remaining > 10'(i)
-                      && ((vote[4 * i] && vote[4 * i + 1] && vote[4 * i + 2])
-                       || (vote[4 * i] && vote[4 * i + 1] && vote[4 * i + 3])
-                       || (vote[4 * i] && vote[4 * i + 2] && vote[4 * i + 3])
-                       || (vote[4 * i + 1] && vote[4 * i + 2] && vote[4 * i + 3]));
+                hit[i] = remaining > 10'(i) && (&vote[4 * i +: 4]);
             end
         end
         found = |hit;
