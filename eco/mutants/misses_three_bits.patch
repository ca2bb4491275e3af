# deliberate test bug: only bits 10:8 of a box record carry the miss count (misses[2:0]), with bit 11 zero.
--- a/eco/box_miss_count.patch
+++ b/eco/box_miss_count.patch
@@ -177,7 +177,7 @@
              box_valid <= 1'b1;
              box_data <= {2'b01, track, capture_hits, box_field(capture_px), box_field(capture_py),
 -                         box_field(capture_ps), 8'd0, frame_tag};
-+                         box_field(capture_ps), 4'd0, capture_misses, frame_tag};
++                         box_field(capture_ps), 5'd0, capture_misses[2:0], frame_tag};
              box_total <= box_total + 7'd1;
              if (track == 6'd63) begin
                state <= END_SEND;
