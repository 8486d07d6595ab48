# deliberate test bug: a metal-only change of the ring's update that leaves
# the revision code at 0x041, which the change-order tooling must refuse

--- a/rtl/tpf_ring.sv
+++ b/rtl/tpf_ring.sv
@@ -55,13 +55,25 @@
 
   assign ring_out_data = segment[9];
 
+  // Mark the cycle after a capture
+  logic capture_previous;
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_reset) begin
+      capture_previous <= 1'b0;
+    end else begin
+      capture_previous <= ring_in_capture;
+    end
+  end
+
   // Update the windows from the segment before the edge
+  // An update in the cycle after a capture is ignored.
   always_ff @(posedge ring_clk) begin
     if (ring_reset) begin
       held_window2       <= WINDOW2_RESET;
       held_window3       <= WINDOW3_RESET;
       held_window_output <= WINDOW_OUTPUT_RESET;
-    end else if (ring_in_update) begin
+    end else if (ring_in_update && !capture_previous) begin
       held_window2       <= {segment[1][3:0], segment[0]};
       held_window3       <= {segment[3][3:0], segment[2]};
       held_window_output <= {segment[5][3:0], segment[4]};
