# Test change: the window update one ring cycle after its strobe, which needs a
# new flop and a spare inverter on the 1.0 and 1.1 layouts

diff --git a/rtl/tpf_ring.sv b/rtl/tpf_ring.sv
index c41057e..2687b9b 100644
--- a/rtl/tpf_ring.sv
+++ b/rtl/tpf_ring.sv
@@ -42,13 +42,19 @@ module tpf_ring (
 
   assign ring_out_data = segment[9];
 
-  // Update the windows from the segment before the edge
+  // Update the windows one ring cycle after the strobe
+  logic update_delayed;
+
+  always_ff @(posedge ring_clk) begin
+    update_delayed <= ring_in_update;
+  end
+
   always_ff @(posedge ring_clk) begin
     if (ring_reset) begin
       held_window2       <= WINDOW2_RESET;
       held_window3       <= WINDOW3_RESET;
       held_window_output <= WINDOW_OUTPUT_RESET;
-    end else if (ring_in_update) begin
+    end else if (update_delayed) begin
       held_window2       <= {segment[1][3:0], segment[0]};
       held_window3       <= {segment[3][3:0], segment[2]};
       held_window_output <= {segment[5][3:0], segment[4]};
