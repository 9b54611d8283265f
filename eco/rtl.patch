diff -ruN a/rtl/check_partition.sv b/rtl/check_partition.sv
--- a/rtl/check_partition.sv
+++ b/rtl/check_partition.sv
@@ -40,6 +40,7 @@
   logic         first_iter_q;
   logic [3:0]   address_q;
   logic [7:0]   label_q;
+  logic [2:0]   pair_offset_q;
   logic [2:0]   offset_q;
   logic [1:0]   clip_select_q;
   logic [4:0]   clip;
@@ -55,6 +56,7 @@
     first_iter_q <= ctl_first_iter;
     address_q <= ctl_addr;
     label_q <= ctl_label;
+    pair_offset_q <= cfg_word[2:0];
     offset_q <= cfg_word[5:3];
     clip_select_q <= cfg_word[7:6];
   end
@@ -139,6 +141,7 @@
     ) u_unit (
       .clk              (clk),
       .scan_en          (scan_en),
+      .pair_offset      (pair_offset_q),
       .offset           (offset_q),
       .clip             (clip),
       .posterior        (data_q[94*unit +: 94]),
diff -ruN a/rtl/check_unit.sv b/rtl/check_unit.sv
--- a/rtl/check_unit.sv
+++ b/rtl/check_unit.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic         clk,
   input  logic         scan_en,
+  input  logic [2:0]   pair_offset,
   input  logic [2:0]   offset,
   input  logic [4:0]   clip,
 
@@ -46,10 +47,11 @@
   end
 
   // STORED RECORD
-  // Each tree keeps its own copy of the offset, taken with its record, so
+  // Each tree keeps its own copy of the offsets, taken with its record, so
   // that the configuration register does not fan out to all four trees.
   logic         record_clk;
   logic [273:0] record_q;
+  logic [2:0]   record_pair_offset_q;
   logic [2:0]   record_offset_q;
 
   clock_gate u_record_gate (
@@ -61,6 +63,7 @@
 
   always_ff @(posedge record_clk) begin
     record_q <= store_data;
+    record_pair_offset_q <= pair_offset;
     record_offset_q <= offset;
   end
 
@@ -75,6 +78,7 @@
     .record        (record_q),
     .edge_number   (input_tree_edge),
     .clear         (first_iter),
+    .pair_offset   (record_pair_offset_q),
     .offset        (record_offset_q),
     .hard_decision (old_decision_tree),
     .costs         (old_costs_tree)
@@ -213,6 +217,7 @@
 
   // SNAPSHOT OF THE FINISHED CHECK
   logic       snapshot_clk;
+  logic [2:0] snapshot_pair_offset_q;
   logic [2:0] snapshot_offset_q;
 
   clock_gate u_snapshot_gate (
@@ -224,6 +229,7 @@
 
   always_ff @(posedge snapshot_clk) begin
     snapshot <= record_next;
+    snapshot_pair_offset_q <= pair_offset;
     snapshot_offset_q <= offset;
   end
 
@@ -237,6 +243,7 @@
     .record        (snapshot),
     .edge_number   (output_tree_edge),
     .clear         (1'b0),
+    .pair_offset   (snapshot_pair_offset_q),
     .offset        (snapshot_offset_q),
     .hard_decision (new_decision),
     .costs         (new_costs)
diff -ruN a/rtl/merge_tree.sv b/rtl/merge_tree.sv
--- a/rtl/merge_tree.sv
+++ b/rtl/merge_tree.sv
@@ -4,6 +4,7 @@
   input  logic [273:0]    record,
   input  logic [3:0]      edge_number,
   input  logic            clear,           // give a zero message, as in the first iteration
+  input  logic [2:0]      pair_offset,
   input  logic [2:0]      offset,
   output logic [3:0]      hard_decision,   // one cycle after record and edge_number
   output logic [15:1][4:0] costs           // three cycles after
@@ -117,17 +118,22 @@
     single_qq <= clear_q ? '0 : single_q;
   end
 
-  // OFFSET
-  // Keep this stage short. The pair offset field is meant to be added to
-  // pair_min_q here, without a new pipeline stage.
+  // OFFSETS
+  // The pair offset goes on the pair minimum and not on each pair. A
+  // saturating add is monotonic, so the result is the same, and the stage
+  // keeps the slack that it needs without a new register.
   for (genvar delta = 1; delta < 16; delta++) begin : g_offset
+    logic [6:0] pair_sum;
+    logic [5:0] pair_cost;
     logic [4:0] pair_reduced;
     logic [4:0] single_reduced;
-    assign pair_reduced = (pair_min_q[delta] > 6'(offset)) ? 5'(pair_min_q[delta] - 6'(offset)) : 5'd0;
+    assign pair_sum = 7'(pair_min_q[delta]) + 7'(pair_offset);
+    assign pair_cost = (pair_sum > 7'd63) ? 6'd63 : pair_sum[5:0];
+    assign pair_reduced = (pair_cost > 6'(offset)) ? 5'(pair_cost - 6'(offset)) : 5'd0;
     assign single_reduced = (single_qq[delta] > 5'(offset)) ? single_qq[delta] - 5'(offset) : 5'd0;
 
     always_ff @(posedge clk) begin
-      costs[delta] <= (pair_min_q[delta] < 6'(single_qq[delta])) ? pair_reduced : single_reduced;
+      costs[delta] <= (pair_cost < 6'(single_qq[delta])) ? pair_reduced : single_reduced;
     end
   end
 
