deliberate test bug: the clear of ACK_ERROR wins over a rejection at the edge at which the clearing write acts
(a planted fault for the bench's ACK_ERROR sweep, in the patched copy of the release 1.5 change, not a design change)

--- a/build/eco/src/rtl/pb_regs.sv
+++ b/build/eco/src/rtl/pb_regs.sv
@@ -94,10 +94,10 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ack_error <= 1'b0;
-    end else if (ev_ack_error) begin
-      ack_error <= 1'b1;
     end else if (write_accepted && hit_control && acc_wdata[1]) begin
       ack_error <= 1'b0;
+    end else if (ev_ack_error) begin
+      ack_error <= 1'b1;
     end
   end
 
