diff -ruN a/rtl/top/coincidence_engine.sv b/rtl/top/coincidence_engine.sv
--- a/rtl/top/coincidence_engine.sv
+++ b/rtl/top/coincidence_engine.sv
@@ -4,6 +4,9 @@
 
     input  logic [3:0][8:0]  prf_last,
     input  logic [12:0]      unfold_cells,
+    input  logic [2:0]       pass_bursts,
+    input  logic             vote_all,
+    output logic             run_vote_all,
 
     input  logic [31:0]      written,
     input  logic             open_valid,
@@ -69,6 +72,8 @@
     logic [4:0]  run_dropped;
     logic [9:0]  run_taken;
     logic [11:0] run_last;
+    logic        run_pass_two;
+    logic        run_pass_four;
 
     logic [1:0]       pending;
     logic [1:0]       start_request;
@@ -223,6 +228,19 @@
         end
     end
 
+    // coincidence rule of the pass, taken at its start
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            run_pass_two <= 1'b0;
+            run_pass_four <= 1'b0;
+            run_vote_all <= 1'b0;
+        end else if (start) begin
+            run_pass_two <= pass_bursts == 3'd2;
+            run_pass_four <= pass_bursts == 3'd4;
+            run_vote_all <= vote_all;
+        end
+    end
+
     // pass context
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -394,6 +412,9 @@
         for (int b = 0; b < 4; b++) begin
             logic [3:0] seen;
             logic       centre;
+            logic       two_seen;
+            logic       three_seen;
+            logic       four_seen;
             centre = 1'b0;
             for (int k = 0; k < 4; k++) begin
                 near[32 * k + 8 * b +: 8] = arriving[32 * k + 8 * b +: 8] | history0[32 * k + 8 * b +: 8] | history1[32 * k + 8 * b +: 8];
@@ -401,10 +422,20 @@
                 centre = centre | (|history0[32 * k + 8 * b +: 8]);
                 cell_mask[32 * b + 8 * k +: 8] = history0[32 * k + 8 * b +: 8] | history1[32 * k + 8 * b +: 8] | history2[32 * k + 8 * b +: 8];
             end
-            passes_next[b] = centre && ((seen[0] && seen[1] && seen[2])
-                                     || (seen[0] && seen[1] && seen[3])
-                                     || (seen[0] && seen[2] && seen[3])
-                                     || (seen[1] && seen[2] && seen[3]));
+            two_seen = (seen[0] && seen[1]) || (seen[0] && seen[2]) || (seen[0] && seen[3])
+                    || (seen[1] && seen[2]) || (seen[1] && seen[3]) || (seen[2] && seen[3]);
+            three_seen = (seen[0] && seen[1] && seen[2])
+                      || (seen[0] && seen[1] && seen[3])
+                      || (seen[0] && seen[2] && seen[3])
+                      || (seen[1] && seen[2] && seen[3]);
+            four_seen = &seen;
+            if (run_pass_two) begin
+                passes_next[b] = centre && two_seen;
+            end else if (run_pass_four) begin
+                passes_next[b] = centre && four_seen;
+            end else begin
+                passes_next[b] = centre && three_seen;
+            end
         end
         evaluate = pipe_valid[3] && accept_index != 13'd0;
         evaluated_cell = 12'(accept_index - 13'd1);
diff -ruN a/rtl/top/top_registers.sv b/rtl/top/top_registers.sv
--- a/rtl/top/top_registers.sv
+++ b/rtl/top/top_registers.sv
@@ -19,6 +19,8 @@
     output logic [12:0]      unfold_cells,
     output logic [8:0]       velocity_bins,
     output logic [3:0][15:0] velocity_step,
+    output logic [2:0]       pass_bursts,
+    output logic             vote_all,
 
     output logic             bist_start,
     output logic             engine_start,
@@ -44,6 +46,7 @@
     localparam logic [15:0] CANDIDATES = 16'h0015;
     localparam logic [15:0] UNFOLD = 16'h0024;
     localparam logic [15:0] VELOCITY = 16'h0025;
+    localparam logic [15:0] COINCIDENCE = 16'h0026;
 
     function automatic logic [12:0] clamp(input logic [12:0] value, input logic [12:0] low, input logic [12:0] high);
         if (value < low) begin
@@ -79,7 +82,7 @@
             if (addr[5:3] == 3'b010) begin
                 mapped = addr[2:0] <= 3'd5;
             end else if (addr[5:3] == 3'b100) begin
-                mapped = addr[2:0] <= 3'd5;
+                mapped = addr[2:0] <= 3'd6;
             end else if (addr[5:3] == 3'b101) begin
                 mapped = addr[2:0] <= 3'd3;
             end
@@ -135,6 +138,18 @@
         end
     end
 
+    // coincidence rule
+    // PASS_BURSTS is kept as written after clamping to 2 to 4, and VOTE_BURSTS as one bit, set for 4
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            pass_bursts <= 3'd3;
+            vote_all <= 1'b0;
+        end else if (write && reg_addr == COINCIDENCE) begin
+            pass_bursts <= 3'(clamp(13'(reg_wdata[2:0]), 13'd2, 13'd4));
+            vote_all <= reg_wdata[6:4] >= 3'd4;
+        end
+    end
+
     // bist start
     // the top's own engine starts one cycle later because the partitions register bist_start at their edge
     always_ff @(posedge clk or negedge rst_n) begin
@@ -218,6 +233,7 @@
                 CANDIDATES: reg_rdata <= {16'd0, candidates_dropped};
                 UNFOLD: reg_rdata <= {19'd0, unfold_cells};
                 VELOCITY: reg_rdata <= {23'd0, velocity_bins};
+                COINCIDENCE: reg_rdata <= {25'd0, vote_all ? 3'd4 : 3'd3, 1'b0, pass_bursts};
                 default: begin
                     if (reg_addr[15:2] == 14'h0008) begin
                         reg_rdata <= {22'd0, 10'(prf_last[reg_addr[1:0]]) + 10'd1};
diff -ruN a/rtl/top/velocity_resolver.sv b/rtl/top/velocity_resolver.sv
--- a/rtl/top/velocity_resolver.sv
+++ b/rtl/top/velocity_resolver.sv
@@ -5,6 +5,7 @@
     input  logic [8:0]       velocity_bins,
     input  logic [3:0][15:0] velocity_step,
     input  logic [15:0]      dwell,
+    input  logic             vote_all,
 
     input  logic             candidate_valid,
     input  logic [49:0]      candidate,
@@ -73,11 +74,15 @@
             for (int k = 0; k < 4; k++) begin
                 vote[4 * i + k] = filter_mask[k][predicted[i][k]];
             end
-            hit[i] = remaining > 10'(i)
-                  && ((vote[4 * i] && vote[4 * i + 1] && vote[4 * i + 2])
-                   || (vote[4 * i] && vote[4 * i + 1] && vote[4 * i + 3])
-                   || (vote[4 * i] && vote[4 * i + 2] && vote[4 * i + 3])
-                   || (vote[4 * i + 1] && vote[4 * i + 2] && vote[4 * i + 3]));
+            if (vote_all) begin
+                hit[i] = remaining > 10'(i) && (&vote[4 * i +: 4]);
+            end else begin
+                hit[i] = remaining > 10'(i)
+                      && ((vote[4 * i] && vote[4 * i + 1] && vote[4 * i + 2])
+                       || (vote[4 * i] && vote[4 * i + 1] && vote[4 * i + 3])
+                       || (vote[4 * i] && vote[4 * i + 2] && vote[4 * i + 3])
+                       || (vote[4 * i + 1] && vote[4 * i + 2] && vote[4 * i + 3]));
+            end
         end
         found = |hit;
         found_lane = 2'd0;
diff -ruN a/rtl/top/yuhina_mtd.sv b/rtl/top/yuhina_mtd.sv
--- a/rtl/top/yuhina_mtd.sv
+++ b/rtl/top/yuhina_mtd.sv
@@ -101,6 +101,9 @@
     logic [3:0][8:0]  prf_last;
     logic [12:0]      unfold_cells;
     logic [8:0]       velocity_bins;
+    logic [2:0]       pass_bursts;
+    logic             vote_all;
+    logic             run_vote_all;
     logic [3:0][15:0] velocity_step;
 
     logic             read_valid;
@@ -446,6 +449,9 @@
         .rst_n              (top_rst_n),
         .prf_last           (prf_last),
         .unfold_cells       (unfold_cells),
+        .pass_bursts        (pass_bursts),
+        .vote_all           (vote_all),
+        .run_vote_all       (run_vote_all),
         .written            (written),
         .open_valid         (open_valid),
         .open_half          (open_half),
@@ -480,6 +486,7 @@
         .velocity_bins   (velocity_bins),
         .velocity_step   (velocity_step),
         .dwell           (pass_dwell),
+        .vote_all        (run_vote_all),
         .candidate_valid (candidate_valid),
         .candidate       (candidate),
         .candidate_take  (candidate_take),
@@ -618,6 +625,8 @@
         .prf_last           (prf_last),
         .unfold_cells       (unfold_cells),
         .velocity_bins      (velocity_bins),
+        .pass_bursts        (pass_bursts),
+        .vote_all           (vote_all),
         .velocity_step      (velocity_step),
         .bist_start         (bist_start),
         .engine_start       (engine_start),
