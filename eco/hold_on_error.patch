diff -ruN a/rtl/pb_drain.sv b/rtl/pb_drain.sv
--- a/rtl/pb_drain.sv
+++ b/rtl/pb_drain.sv
@@ -52,6 +52,10 @@
   output logic [SLOT_W-1:0]               sent_slot,
   output logic [EPOCHS-1:0]               lines_pending,
 
+  // DRAIN HOLD
+  input  logic                            hold_request,
+  output logic                            drain_held,
+
   output logic                            ev_drained
 );
 
@@ -87,6 +91,18 @@
 
   assign pick_slot = pick_epoch[SLOT_W-1:0];
 
+  // HOLD
+  // The request from the registers is taken again here, beside the issue logic.
+  logic hold;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      hold <= 1'b0;
+    end else begin
+      hold <= hold_request;
+    end
+  end
+
   // ISSUE
   logic [SKID_W:0]    skid_count;
   logic [1:0]         pace;
@@ -103,7 +119,7 @@
   logic [LINE_W-1:0]  issued_line;
 
   assign epoch_ready = (cand_epoch == drain_epoch) & (drain_epoch != head) & ~write_inflight[drain_slot];
-  assign can_issue = epoch_ready & (skid_count != (SKID_W + 1)'(SKID_DEPTH)) & pace[1];
+  assign can_issue = epoch_ready & (skid_count != (SKID_W + 1)'(SKID_DEPTH)) & pace[1] & ~hold;
 
   // A bank's candidate is stale in the cycle after a grant there. The drain
   // keeps off banks that a write or lookup wants now, unless it has aged.
@@ -334,6 +350,7 @@
   end
 
   assign ev_drained = sent_valid;
+  assign drain_held = hold & (skid_count == '0) & ~port_full;
 
   // LINES HELD
   always_comb begin
diff -ruN a/rtl/pb_regs.sv b/rtl/pb_regs.sv
--- a/rtl/pb_regs.sv
+++ b/rtl/pb_regs.sv
@@ -23,6 +23,8 @@
   input  logic [4:0]  in_flight,
   input  logic        parked,
   input  logic        empty,
+  input  logic        drain_held,
+  output logic        hold_request,
 
   input  logic        ev_write,
   input  logic        ev_lookup,
@@ -101,6 +103,19 @@
     end
   end
 
+  // DRAIN HOLD ENABLE
+  logic hold_on_error;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      hold_on_error <= 1'b0;
+    end else if (write_accepted && hit_control) begin
+      hold_on_error <= acc_wdata[2];
+    end
+  end
+
+  assign hold_request = hold_on_error & ack_error;
+
   // EVENT COUNTERS
   logic [COUNTERS-1:0]       events;
   logic [COUNTERS-1:0][31:0] counters;
@@ -125,7 +140,7 @@
   // READ MUX
   logic [31:0] status;
 
-  assign status = {16'd0, empty, parked, flush_pending, in_flight, tail, head};
+  assign status = {15'd0, drain_held, empty, parked, flush_pending, in_flight, tail, head};
 
   always_comb begin
     acc_rdata = '0;
@@ -134,7 +149,7 @@
         acc_rdata = ID_VALUE;
       end
       if (hit_control) begin
-        acc_rdata = {30'd0, ack_error, flush_pending};
+        acc_rdata = {29'd0, hold_on_error, ack_error, flush_pending};
       end
       if (hit_idle_cycles) begin
         acc_rdata = {16'd0, idle_cycles};
diff -ruN a/rtl/sheathbill_pb.sv b/rtl/sheathbill_pb.sv
--- a/rtl/sheathbill_pb.sv
+++ b/rtl/sheathbill_pb.sv
@@ -341,6 +341,8 @@
   // DRAIN
   logic dr_valid_reg;
   logic ev_drained;
+  logic hold_request;
+  logic drain_held;
 
   pb_drain #(
     .EPOCHS (EPOCHS)
@@ -379,6 +381,8 @@
     .sent_valid     (sent_valid),
     .sent_slot      (sent_slot),
     .lines_pending  (lines_pending),
+    .hold_request   (hold_request),
+    .drain_held     (drain_held),
     .ev_drained     (ev_drained)
   );
 
@@ -437,6 +441,8 @@
     .in_flight       (in_flight),
     .parked          (parked),
     .empty           (buffer_empty),
+    .drain_held      (drain_held),
+    .hold_request    (hold_request),
     .ev_write        (ev_write),
     .ev_lookup       (ev_lookup),
     .ev_lookup_hit   (ev_lookup_hit),
