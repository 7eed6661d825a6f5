deliberate test bug: the velocity resolver uses VOTE_BURSTS as it stands instead of the value taken at the start of the pass

--- a/rtl/top/yuhina_mtd.sv
+++ b/rtl/top/yuhina_mtd.sv
@@ -486,7 +486,7 @@
         .velocity_bins   (velocity_bins),
         .velocity_step   (velocity_step),
         .dwell           (pass_dwell),
-        .vote_all        (run_vote_all),
+        .vote_all        (vote_all),
         .candidate_valid (candidate_valid),
         .candidate       (candidate),
         .candidate_take  (candidate_take),
