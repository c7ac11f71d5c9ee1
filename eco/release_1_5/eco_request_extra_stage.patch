deliberate test bug: the APB request passes one more clk stage before its synchronizer, so an access acts one edge later
(a planted fault for the bench's ACK_ERROR sweep, in the patched copy of the release 1.5 change, not a design change)

--- a/build/eco/src/rtl/pb_apb.sv
+++ b/build/eco/src/rtl/pb_apb.sv
@@ -31,10 +31,15 @@
   logic acknowledge_seen; // pclk
   logic core_running;     // pclk, low while the core is in reset
 
+  logic request_late;
+
+  always_ff @(posedge clk)
+    request_late <= request;
+
   pb_sync #(.WIDTH(1)) u_request_sync (
     .clk  (clk),
     .rst_n(1'b1),
-    .d    (request),
+    .d    (request_late),
     .q    (request_seen)
   );
 
