diff -ruN -x __pycache__ a/model/decoder.py b/model/decoder.py
--- a/model/decoder.py
+++ b/model/decoder.py
@@ -40,7 +40,7 @@
     pair_max: float = NO_PAIR
 
     @staticmethod
-    def fixed(config, pair_offset=False):
+    def fixed(config, pair_offset=True):
         return Arithmetic(
             clip=CLIP_VALUES[(config >> 6) & 3],
             posterior_max=POSTERIOR_MAX,
@@ -226,7 +226,7 @@
         )
 
 
-def decode(code, hard, costs, max_iter=8, config=0x08, pair_offset=False, statistics=False):
+def decode(code, hard, costs, max_iter=8, config=0x08, pair_offset=True, statistics=False):
     """Bit-exact decode of one codeword from its channel symbols."""
     decoder = Decoder(code, Arithmetic.fixed(config, pair_offset))
     return decoder.decode(hard, np.asarray(costs, dtype=np.int64), max_iter, statistics)
diff -ruN -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -139,13 +139,20 @@
         pair_offset = 1 + int(generator.integers(0, 7))
         word = (clip << 6) | (offset << 3) | pair_offset
         chosen += search(source, 1, lambda *arguments: True, 4.6, max_iter=5, config=word)
+    return chosen
+
 
-    # The pair offset is left unread, so every expected result must not depend on it.
-    moved = 0
-    for _, entry, result in chosen:
-        shifted = decode(source.code, entry.hard, entry.costs, entry.max_iter, entry.config, pair_offset=True)
-        moved += shifted.layers != result.layers or bool(np.any(shifted.decision != result.decision))
-    print(f"config: {moved} of {len(chosen)} codewords decode differently when the pair offset is applied")
+def offset(source):
+    """PAIR_OFFSET 1 to 7 at the default OFFSET and CLIP, each on a codeword that a decoder
+    without the pair offset would end differently."""
+    chosen = []
+    for pair_offset in range(1, 8):
+        word = DEFAULT_CONFIG | pair_offset
+
+        def test(word_sent, entry, result, chosen):
+            plain = decode(source.code, entry.hard, entry.costs, entry.max_iter, entry.config, pair_offset=False)
+            return plain.layers != result.layers or bool(np.any(plain.decision != result.decision))
+        chosen += search(source, 1, test, 4.2, max_iter=5, config=word)
     return chosen
 
 
@@ -161,6 +168,7 @@
     "limit": limit,
     "config": config,
     "resets": resets,
+    "offset": offset,
 }
 
 
--- a/doc/reference_model.rst
+++ b/doc/reference_model.rst
@@ -109,9 +109,9 @@
 - The old message rebuilt from a record is compared with the message added
   from that record one iteration earlier, for every edge, and a difference
   raises an error. It fired when OFFSET was changed between iterations.
-- ``decode(..., pair_offset=True)`` applies the PAIR_OFFSET field as
-  Q' = min(Q + PAIR_OFFSET, 63) ahead of min(S, Q'). It is off by default,
-  because this revision leaves the field unread.
+- The PAIR_OFFSET field is applied as Q' = min(Q + PAIR_OFFSET, 63) ahead of
+  min(S, Q'). ``decode(..., pair_offset=False)`` leaves it out, as the frozen
+  design did, and serves only to choose the offset case.
 - The saturation of posterior costs at 63 never acts. A posterior cost is a
   clipped variable-to-check cost (at most 31) plus a check-to-variable cost (at
   most 31), so it stays at or below 62.
@@ -198,8 +198,11 @@
 limit      3          MAX_ITER 2 and 3 without convergence (0402/0208, 0603/0308), MAX_ITER 0 taken as 1
                       (0201/0008)
 config     8          4.6 dB, MAX_ITER 5, OFFSET n and CLIP n mod 4 for n = 0 to 7, PAIR_OFFSET 1 to 7:
-                      0422/0504, 0623/0549, 0a05/0597, 0a05/05dd, 0623/0522, 0a25/056c, 0a05/05b6, 0a05/05fc
+                      0523/0504, 0623/0549, 0a05/0597, 0a05/05dd, 0623/0522, 0724/056c, 0a05/05b6, 0a05/05fc
 resets     6          4.8 dB, 2 iterations each (0322 or 0422), default CONFIG
+offset     7          4.2 dB, MAX_ITER 5, default OFFSET and CLIP, PAIR_OFFSET 1 to 7, each codeword one
+                      that a decoder without the pair offset ends differently: 0422/0509, 0a05/050a,
+                      0a05/050b, 0824/050c, 0a05/050d, 0a05/050e, 0a05/050f
 =========  =========  ==================================================================================
 
 - An own-edge pair event is an edge and deviation for which a pair that uses
@@ -207,10 +210,11 @@
   correct merge result. The labels case holds 30,029 of them, and in its
   codewords every label meets a variable-to-check message with a nonzero hard
   decision and a check-to-variable message with a nonzero hard decision.
-- Six of the eight config codewords decode differently when PAIR_OFFSET is
-  applied, so the case detects a design that reads the field.
+- The pair offset changes the result of six of the eight config codewords
+  (two in their status, four in their decisions) and of every codeword of the
+  offset case, so a design that leaves the field unread fails both runs.
 - Every converged codeword is the codeword that was sent.
-- The 45 codewords take about 57,000 cycles of RTL simulation at 256 cycles of
+- The 52 codewords take about 67,000 cycles of RTL simulation at 256 cycles of
   load and 136 per layer.
 
 ``python3 -m model.gen_cases --check`` reads the files back, decodes the LLR
