diff -ru a/rtl/cherenkov_engine.v b/rtl/cherenkov_engine.v
--- a/rtl/cherenkov_engine.v
+++ b/rtl/cherenkov_engine.v
@@ -776,6 +776,7 @@
         .track_number       (queue_data[91:76]),
         .track_last         (queue_data[92]),
         .track_no_track     (queue_data[93]),
+        .track_segment      (queue_data[67:64]),
         .event_valid        (event_valid),
         .event_ready        (event_ready),
         .event_buffer       (event_buffer),
diff -ru a/rtl/engine_control.v b/rtl/engine_control.v
--- a/rtl/engine_control.v
+++ b/rtl/engine_control.v
@@ -11,6 +11,7 @@
     input  wire [15:0] track_number,
     input  wire        track_last,
     input  wire        track_no_track,
+    input  wire [3:0]  track_segment,
 
     // completed hit events
     input  wire        event_valid,
@@ -125,8 +126,8 @@
     reg        peak_pending;
 
     // Result order queue, one entry per track transfer
-    // Entry: set up, no_track, end, event, track.
-    reg [26:0] order [0:7];
+    // Entry: segment, set up, no_track, end, event, track. The segment is 0 for a no_track transfer.
+    reg [30:0] order [0:7];
     reg [2:0]  order_write;
     reg [2:0]  order_read;
     reg [3:0]  order_count;
@@ -385,8 +386,10 @@
     assign buffer_free = {state_1 == FREE, state_0 == FREE};
 
     // Result order
-    wire [26:0] order_entry = {~track_no_track, track_no_track, track_last | track_no_track, track_event, track_number};
-    wire [26:0] head = order[order_read];
+    wire [3:0]  entry_segment = track_no_track ? 4'd0 : track_segment;
+    wire [30:0] order_entry = {entry_segment, ~track_no_track, track_no_track, track_last | track_no_track, track_event,
+                               track_number};
+    wire [30:0] head = order[order_read];
     wire head_set_up = head[26];
     wire head_paired = paired[order_read];
     wire head_measured = measured[order_read];
@@ -395,14 +398,14 @@
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            order[0] <= 27'd0;
-            order[1] <= 27'd0;
-            order[2] <= 27'd0;
-            order[3] <= 27'd0;
-            order[4] <= 27'd0;
-            order[5] <= 27'd0;
-            order[6] <= 27'd0;
-            order[7] <= 27'd0;
+            order[0] <= 31'd0;
+            order[1] <= 31'd0;
+            order[2] <= 31'd0;
+            order[3] <= 31'd0;
+            order[4] <= 31'd0;
+            order[5] <= 31'd0;
+            order[6] <= 31'd0;
+            order[7] <= 31'd0;
         end else if (order_push) begin
             order[order_write] <= order_entry;
         end
@@ -490,7 +493,8 @@
     wire head_done = head_measured ? peak_pending : (~head_set_up | discarded[order_read]);
 
     assign result_valid = order_valid & head_paired & head_done;
-    assign result_data = {6'd0, head_measured & peak_no_peak, dropped[order_read], head[25:24], figures, head[23:0]};
+    assign result_data = {2'd0, head[30:27], head_measured & peak_no_peak, dropped[order_read], head[25:24], figures,
+                          head[23:0]};
 
     // Status and counter pulses
     always @(posedge clk or negedge rst_n) begin
