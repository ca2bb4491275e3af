# deliberate test bug: the miss count goes to bits 15:12 of a box record, with bits 11:8 zero.
--- a/eco/box_miss_count.patch
+++ b/eco/box_miss_count.patch
@@ -177,7 +177,7 @@
              box_valid <= 1'b1;
              box_data <= {2'b01, track, capture_hits, box_field(capture_px), box_field(capture_py),
 -                         box_field(capture_ps), 8'd0, frame_tag};
-+                         box_field(capture_ps), 4'd0, capture_misses, frame_tag};
++                         box_field(capture_ps), capture_misses, 4'd0, frame_tag};
              box_total <= box_total + 7'd1;
              if (track == 6'd63) begin
                state <= END_SEND;
