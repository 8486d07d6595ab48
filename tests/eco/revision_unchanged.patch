# deliberate test bug: the metal-only change leaves the revision code at 0x011,
# which the change-order tooling must refuse

--- a/rtl/tpf_ring.sv
+++ b/rtl/tpf_ring.sv
@@ -24,7 +24,7 @@
   // Revision code
   // 0x012 is release 1.1 with its first metal-only change (Mineral-TPF
   // specification, Revision code).
-  localparam logic [11:0] REVISION = 12'h012;
+  localparam logic [11:0] REVISION = 12'h011;
 
   logic [11:0] revision;
 
