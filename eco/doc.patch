--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -95,7 +95,8 @@
    - pairs: for each of the seven unordered pairs {a, b} of distinct nonzero
      elements with a XOR b = delta, the pair is valid when idx1[a] != idx1[b],
      idx1[a] != e and idx1[b] != e; its cost is min1[a] + min1[b];
-   - Q = the smallest valid pair cost (63 when none is valid);
+   - Q = min(P + PAIR_OFFSET, 63), where P is the smallest valid pair cost
+     (63 when none is valid);
    - R[delta] = max(min(S, Q) - OFFSET, 0);
    - the output hard decision is w = beta XOR ze.
 
@@ -138,8 +139,7 @@
 =======  ============  ==============================================================
 Bits     Name          Use
 =======  ============  ==============================================================
-[2:0]    PAIR_OFFSET   reaches the check-node partitions and is not used by this
-                       design revision
+[2:0]    PAIR_OFFSET   added to the smallest pair cost, saturating at 63 (step 6)
 [5:3]    OFFSET        subtracted from every check-to-variable cost (step 6)
 [7:6]    CLIP          largest variable-to-check cost: 31, 23, 15 or 11 for 0 to 3
 =======  ============  ==============================================================
@@ -448,8 +448,10 @@
 - Partition ports are registered on both sides. Each side keeps 400 ps of
   the period, so the partition constraints give every port an external delay
   of 600 ps, and the channel wire, skew and uncertainty share the last 200 ps.
-- The pair-minimum register in both merge trees starts a stage that keeps at
-  least 350 ps of setup slack at SS, room for a saturating 6-bit adder.
+- The pair-minimum register in both merge trees starts the stage that holds
+  the saturating 6-bit adder of PAIR_OFFSET. The frozen design kept at least
+  350 ps of setup slack at SS on that stage, so the adder went in by ECO
+  without a new register.
 - CHECK_LATENCY is 35 cycles, so the command delay is 39 cycles against the
   schedule's limit of 87.
 - A three-iteration codeword takes 256 cycles of load, 6 x 136 cycles of
