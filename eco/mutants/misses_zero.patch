# deliberate test bug: bits 11:8 of a box record stay 0, as in release 1.1.
--- a/eco/box_miss_count.patch
+++ b/eco/box_miss_count.patch
@@ -172,15 +172,6 @@
  
    assign peek_px = capture_px;
    assign peek_py = capture_py;
-@@ -899,7 +901,7 @@ module fdt_tracker (
-           if (!box_valid || box_taken) begin
-             box_valid <= 1'b1;
-             box_data <= {2'b01, track, capture_hits, box_field(capture_px), box_field(capture_py),
--                         box_field(capture_ps), 8'd0, frame_tag};
-+                         box_field(capture_ps), 4'd0, capture_misses, frame_tag};
-             box_total <= box_total + 7'd1;
-             if (track == 6'd63) begin
-               state <= END_SEND;
 diff --git a/tests/cases/basic/case.txt b/tests/cases/basic/case.txt
 index 49fbfa7..bc23c09 100644
 --- a/tests/cases/basic/case.txt
