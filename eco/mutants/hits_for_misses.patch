# deliberate test bug: bits 11:8 of a box record carry the hit count (capture[480 +: 4]) instead of the miss count.
--- a/eco/box_miss_count.patch
+++ b/eco/box_miss_count.patch
@@ -168,7 +168,7 @@
    assign capture_py = capture[160 +: 32];
    assign capture_ps = capture[320 +: 32];
    assign capture_hits = capture[480 +: 4];
-+  assign capture_misses = capture[484 +: 4];
++  assign capture_misses = capture[480 +: 4];
  
    assign peek_px = capture_px;
    assign peek_py = capture_py;
