# Test change: four bits of window2 from a mix of segment bits, which maps onto
# dozens of spare gates

diff --git a/rtl/tpf_ring.sv b/rtl/tpf_ring.sv
index 95828cc..fb066ef 100644
--- a/rtl/tpf_ring.sv
+++ b/rtl/tpf_ring.sv
@@ -62,7 +62,7 @@ module tpf_ring (
       held_window3       <= WINDOW3_RESET;
       held_window_output <= WINDOW_OUTPUT_RESET;
     end else if (ring_in_update) begin
-      held_window2       <= {segment[1][3:0], segment[0]};
+      held_window2       <= {segment[1][3:0], segment[0][7:4], segment[0][3:0] & segment[2][3:0] | segment[4][3:0]};
       held_window3       <= {segment[3][3:0], segment[2]};
       held_window_output <= {segment[5][3:0], segment[4]};
     end
