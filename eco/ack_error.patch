--- a/rtl/pb_regs.sv
+++ b/rtl/pb_regs.sv
@@ -87,6 +87,20 @@
     end
   end
 
+  // ACKNOWLEDGMENT ERROR FLAG
+  logic ack_error;
+
+  // A rejection in the cycle of a clearing write keeps the flag set, so that no rejection goes unseen.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ack_error <= 1'b0;
+    end else if (ev_ack_error) begin
+      ack_error <= 1'b1;
+    end else if (write_accepted && hit_control && acc_wdata[1]) begin
+      ack_error <= 1'b0;
+    end
+  end
+
   // EVENT COUNTERS
   logic [COUNTERS-1:0]       events;
   logic [COUNTERS-1:0][31:0] counters;
@@ -120,7 +134,7 @@
         acc_rdata = ID_VALUE;
       end
       if (hit_control) begin
-        acc_rdata = {31'd0, flush_pending};
+        acc_rdata = {30'd0, ack_error, flush_pending};
       end
       if (hit_idle_cycles) begin
         acc_rdata = {16'd0, idle_cycles};
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -62,6 +62,9 @@
   acknowledged.
 - An acknowledgment counts when it names the epoch of the latest handshake and some line of
   it is unacknowledged, and it is an error otherwise.
+- Every error sets the ACK_ERROR flag of CONTROL, and a core reset clears it. A write that
+  clears the flag acts at an edge that the ports do not show, and a rejection at that edge
+  or later keeps the flag set.
 
 A lookup response is checked twice. At the response, every byte written before the
 request must be in it with that write's value or a newer one, unless the controller has
@@ -165,8 +168,15 @@
    * - ``+test=apb +seed=1``
      - Every register, errors on unmapped addresses and read-only registers, counters
        counting and clearing, the idle close time, no close with the timer off until a
-       flush, and a flush of an empty epoch.
-     - Registers, Epochs
+       flush, and a flush of an empty epoch. Then the ACK_ERROR flag, which each kind of
+       rejection must set: another epoch while a line is outstanding and with nothing
+       buffered, and the tail's own epoch before any handover, once every handed-over line
+       is acknowledged with more lines buffered, and with nothing buffered. The flag must
+       stay set over two reads, CONTROL writes of 0 and 1, writes of bit 1 to other
+       registers and an APB reset alone, and clear on CONTROL writes of 2 and 3 and on a
+       core reset. A rejection is swept over 24 edges of a write that clears ACK_ERRORS and
+       of one that clears the flag, and the two must keep the same rejections.
+     - Registers, Epochs, Drain, Resets
    * - ``+test=reset_core +seed=1``
      - Core reset alone in mid-traffic with writes and lookups waiting through it and an
        APB access at the first ``pclk`` edge after it; at its minimum length with lines
@@ -316,3 +326,7 @@
   simulated by this bench.
 - Counter wrap at 32 bits and the drain's upper rate of one line per two cycles are not
   checked. Bits of CONTROL and IDLE_CYCLES outside their fields are not checked.
+- The edge at which a register write acts is not seen at the ports. The bench finds it for
+  a write that clears ACK_ERRORS, since the counter keeps a rejection of that edge, and
+  assumes that a CONTROL write started at the same phase of ``pclk`` acts at the same
+  edge. Both clocks run at fixed periods, so the phase repeats every ``pclk`` cycle.
--- a/tb/pb_reference.sv
+++ b/tb/pb_reference.sv
@@ -80,6 +80,8 @@
     longint   count_drained;
     longint   count_acks;
     longint   count_ack_errors;
+    bit       ack_error;            // CONTROL.ACK_ERROR
+    longint   last_rejection;
     int       dropped_lookups;
     int       checked_lookups;
 
@@ -546,10 +548,18 @@
         count_acks++;
       end else begin
         count_ack_errors++;
+        ack_error = 1;
+        last_rejection = cycle;
       end
       return accepted;
     endfunction
 
+    // A write of CONTROL with bit 1 high clears the flag at an edge inside its APB access, which
+    // the ports do not show. A rejection at that edge or later keeps the flag set.
+    function void ack_error_cleared(longint effect);
+      ack_error = last_rejection >= effect;
+    endfunction
+
     // RESET
     function void clear_core();
       barriers = 0;
@@ -567,6 +577,8 @@
       count_drained = 0;
       count_acks = 0;
       count_ack_errors = 0;
+      ack_error = 0;
+      last_rejection = -1;
       recent_address.delete();
       recent_index.delete();
     endfunction
--- a/tb/sheathbill_pb_tb.sv
+++ b/tb/sheathbill_pb_tb.sv
@@ -553,7 +553,7 @@
     apb_read(REG_CLOSED, closed);
     if (!closed_cleared && (closed[3:0] != status[3:0] || closed < model.barriers))
       model.fail($sformatf("EPOCHS_CLOSED %0d against head %0d and %0d barriers", closed, status[3:0], model.barriers));
-    apb_expect(REG_CONTROL, 32'h0, 32'h1);
+    apb_expect(REG_CONTROL, {30'd0, model.ack_error, 1'b0}, 32'h3);
   endtask
 
   task automatic check_reset_registers();
@@ -1365,6 +1365,201 @@
       model.fail("a flush of an empty epoch drained something");
     check_quiet_status();
     check_counters();
+
+    ack_error_flag();
+  endtask
+
+  // ACKNOWLEDGMENT-ERROR FLAG
+  localparam int SWEEP_EDGES = 24;
+
+  task automatic write_control(logic [31:0] value);
+    logic [31:0] data;
+    logic        error;
+    bit          done;
+    longint      start = board.cycle;
+    if (value[0])
+      model.flush_requested();
+    apb_access(1, REG_CONTROL, value, data, error, done);
+    if (!done || error !== 1'b0) begin
+      model.fail($sformatf("APB write of %h to CONTROL ended with apb_pslverr=%b", value, error));
+      if (value[0])
+        model.flush_abandoned();
+      return;
+    end
+    if (value[0])
+      model.flush_delivered();
+    if (value[1])
+      model.ack_error_cleared(start);
+  endtask
+
+  task automatic expect_ack_error(bit expected, string when);
+    logic [31:0] value;
+    if (model.ack_error != expected)
+      model.fail($sformatf("the model holds ACK_ERROR at %b %s, the test expects %b", model.ack_error, when, expected));
+    apb_read(REG_CONTROL, value);
+    if (value[1] !== expected)
+      model.fail($sformatf("CONTROL.ACK_ERROR reads %b %s, expected %b", value[1], when, expected));
+  endtask
+
+  task automatic reject_ack(epoch_t epoch, string kind);
+    longint errors = model.count_ack_errors;
+    inject_ack(epoch);
+    wait_cycles(4);
+    if (model.count_ack_errors != errors + 1)
+      model.fail($sformatf("acknowledgment of epoch %0d (%s) was not rejected", epoch, kind));
+  endtask
+
+  task automatic flag_after_rejection(epoch_t epoch, string kind);
+    reject_ack(epoch, kind);
+    expect_ack_error(1, {"after a rejection: ", kind});
+    expect_ack_error(1, {"on a second read after a rejection: ", kind});
+    write_control(32'h2);
+    expect_ack_error(0, {"after the clearing write that followed a rejection: ", kind});
+  endtask
+
+  // Starts an APB write right after a pclk edge and rejects an acknowledgment that reaches the
+  // port about offset clk edges later. With both clocks free-running at their fixed periods the
+  // write reaches the core at the same number of edges after its start every time.
+  task automatic timed_write(logic [11:0] address, logic [31:0] value, int offset, output longint start, output longint rejected);
+    logic [31:0] data;
+    logic        error;
+    bit          done;
+    longint      errors = model.count_ack_errors;
+    repeat (4)
+      @(apb_sampled);
+    start = board.cycle;
+    fork
+      apb_access(1, address, value, data, error, done, 0);
+      begin
+        repeat (offset)
+          @(negedge clk);
+        inject_ack(model.tail_epoch[3:0]);
+      end
+    join
+    wait_cycles(4);
+    rejected = model.last_rejection;
+    if (!done || error !== 1'b0)
+      model.fail($sformatf("APB write of %h to %h ended with apb_pslverr=%b", value, address, error));
+    if (model.count_ack_errors != errors + 1)
+      model.fail("the acknowledgment sent during a timed write was not rejected");
+  endtask
+
+  task automatic ack_error_flag();
+    longint      tag = fresh_tag() * 16;
+    logic [31:0] value;
+    logic [31:0] closed;
+    longint      start;
+    longint      rejected;
+    longint      effect = -1;
+    longint      distance[SWEEP_EDGES];
+    bit          survived[SWEEP_EDGES];
+    int          drained;
+
+    apb_write(REG_IDLE, 0);
+    ready_mode = READY_HIGH;
+    set_ack_latency(40, 40);
+
+    // Accepted acknowledgments leave the flag clear
+    expect_ack_error(1, "after the rejection of the counter checks");
+    write_control(32'h2);
+    for (int i = 0; i < 8; i++)
+      put_write(line_address(i % 4, 48 + i, tag), '1, i % 4 == 3);
+    drain_all();
+    expect_ack_error(0, "after lines were drained and acknowledged");
+
+    // Each kind of rejection, with the tail's lines outstanding, all acknowledged, or none handed over.
+    // The handed-over line is acknowledged late, so that the wrong epoch arrives while it is outstanding.
+    ready_mode = READY_LOW;
+    for (int i = 0; i < 6; i++)
+      put_write(line_address(i % 4, 56 + i, tag + 1), '1, i == 5);
+    wait_writes();
+    wait_offered();
+    flag_after_rejection(dr_epoch, "the tail's epoch before any of its lines was handed over");
+    set_ack_latency(300, 300);
+    ready_mode = READY_PULSE;
+    ready_pulse_edge = board.cycle + 2;
+    wait_cycles(4);
+    if (model.outstanding != 1)
+      model.fail("no line of the tail was handed over for the flag test");
+    flag_after_rejection(model.tail_epoch[3:0] + 4'd1, "another epoch while a line of the tail waits for its acknowledgment");
+    while (ack_queue.size() > 0)
+      wait_cycles(1);
+    wait_cycles(4);
+    if (model.outstanding != 0)
+      model.fail("the line handed over for the flag test was not acknowledged");
+    flag_after_rejection(model.tail_epoch[3:0], "the tail's epoch with its handed-over line acknowledged and more lines buffered");
+    set_ack_latency(40, 40);
+    ready_mode = READY_HIGH;
+    wait_drained();
+    wait_cycles(8);
+    flag_after_rejection(model.tail_epoch[3:0], "the tail's epoch with every line acknowledged and nothing buffered");
+    flag_after_rejection(model.tail_epoch[3:0] + 4'd7, "another epoch with nothing buffered");
+
+    // Writes that leave the flag set: bit 1 low, other registers, and errors
+    reject_ack(model.tail_epoch[3:0], "idle");
+    write_control(32'h0);
+    expect_ack_error(1, "after a CONTROL write of 0");
+    apb_write(REG_IDLE, 32'h0000_0002);
+    apb_write(REG_IDLE, 0);
+    apb_write(REG_PARKS, 32'hFFFF_FFFF);
+    apb_expect_error(1, REG_ID);
+    apb_expect_error(1, 12'h014);
+    expect_ack_error(1, "after writes of bit 1 to other registers");
+
+    // A flush with bit 1 low keeps the flag, and with bit 1 high clears it
+    for (int both = 0; both < 2; both++) begin
+      apb_read(REG_CLOSED, closed);
+      drained = board.drain_cycle.size();
+      put_write(line_address(both, 60, tag + 2), '1);
+      wait_writes();
+      wait_cycles(20);
+      write_control(both ? 32'h3 : 32'h1);
+      wait_drained();
+      wait_cycles(8);
+      if (board.drain_cycle.size() != drained + 1)
+        model.fail($sformatf("a CONTROL write of %0d did not flush the open epoch", both ? 3 : 1));
+      apb_expect(REG_CLOSED, closed + 1);
+      expect_ack_error(!both, $sformatf("after a CONTROL write of %0d with the flag set", both ? 3 : 1));
+    end
+
+    // A rejection at every edge of a write that clears ACK_ERRORS finds the edge at which the write
+    // takes effect in the core. A rejection there is counted after the clear.
+    for (int k = 0; k < SWEEP_EDGES; k++) begin
+      timed_write(counter_address(5), 32'h0, k, start, rejected);
+      apb_read(counter_address(5), value);
+      if (value > 1)
+        model.fail($sformatf("ACK_ERRORS reads %0d after a clear with one rejection during it", value));
+      counter_base[5] = model.count_ack_errors - value;
+      distance[k] = rejected - start;
+      survived[k] = value[0];
+      if (k > 0 && survived[k-1] && !survived[k])
+        model.fail($sformatf("ACK_ERRORS kept a rejection %0d edges after the start of its clearing write, but lost one %0d edges after it",
+                             distance[k-1], distance[k]));
+      if (survived[k] && effect < 0)
+        effect = distance[k];
+    end
+    if (survived[0] || !survived[SWEEP_EDGES-1])
+      bench_fail("the sweep of rejections did not cross the edge of the clearing write");
+    $display("a clearing write takes effect %0d edges after the pclk edge that starts it", effect);
+
+    // The same sweep over a write that clears ACK_ERROR: a rejection at that edge keeps the flag
+    for (int k = 0; k < SWEEP_EDGES; k++) begin
+      timed_write(REG_CONTROL, 32'h2, k, start, rejected);
+      model.ack_error_cleared(start + effect);
+      expect_ack_error(survived[k], $sformatf("after a clearing write with a rejection %0d edges from its start, which ACK_ERRORS %s",
+                                              rejected - start, survived[k] ? "kept" : "lost"));
+    end
+
+    // An APB reset alone keeps the flag, a core reset clears it
+    reject_ack(model.tail_epoch[3:0], "idle");
+    apb_reset(minimum_reset_ns());
+    wait_apb_released();
+    expect_ack_error(1, "after an APB reset alone");
+    core_reset(minimum_reset_ns());
+    wait_core_ready();
+    wait_cycles(40);
+    expect_ack_error(0, "after a core reset");
+    check_reset_registers();
   endtask
 
   // TEST: CORE RESET
