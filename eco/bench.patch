diff -ruN a/tb/ldpc_decoder_tb.sv b/tb/ldpc_decoder_tb.sv
--- a/tb/ldpc_decoder_tb.sv
+++ b/tb/ldpc_decoder_tb.sv
@@ -814,7 +814,7 @@
     check_registers("workload after decoding");
   endtask
 
-  // RUN: LABELS, LAYERS, LIMIT, CONFIG
+  // RUN: LABELS, LAYERS, LIMIT, CONFIG, OFFSET
   // Each codeword is decoded alone under its own CONFIG, then the registers
   // are checked. With overlap set, a second pass writes each CONFIG while the
   // codeword before it decodes, once that one has been loaded.
@@ -1523,6 +1523,7 @@
       "layers":       run_case("layers", 1'b0);
       "limit":        run_case("limit", 1'b0);
       "config":       run_case("config", 1'b1);
+      "offset":       run_case("offset", 1'b1);
       "core_reset":   run_core_reset();
       "axi":          run_axi();
       "resets":       run_resets();
diff -ruN a/designs/check_partition.json b/designs/check_partition.json
--- a/designs/check_partition.json
+++ b/designs/check_partition.json
@@ -65,6 +65,7 @@
       "+test=layers",
       "+test=limit",
       "+test=config",
+      "+test=offset",
       "+test=core_reset",
       "+test=axi",
       "+test=resets",
