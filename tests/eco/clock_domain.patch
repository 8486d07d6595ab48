# deliberate test bug: the window acknowledge moves from the core clock to the
# ring clock, a change of clock domain that the change-order tooling must refuse

diff --git a/rtl/tpf_ring.sv b/rtl/tpf_ring.sv
index 95828cc..947e29b 100644
--- a/rtl/tpf_ring.sv
+++ b/rtl/tpf_ring.sv
@@ -116,7 +116,7 @@ module tpf_ring (
     .q   (window_request_synced)
   );
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge ring_clk) begin
     window_acknowledge <= window_request_synced;
   end
 
