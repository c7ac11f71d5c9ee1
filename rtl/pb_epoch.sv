// Epoch numbers, per-slot line counts, acknowledgments and retirement.
module pb_epoch
  import pb_pkg::*;
#(
  parameter int EPOCHS = 8,
  localparam int SLOT_W = $clog2(EPOCHS)
) (
  input  logic                clk,
  input  logic                rst_n,

  // ACKNOWLEDGMENT PORT
  input  logic                ack_valid,
  input  logic [EPOCH_W-1:0]  ack_epoch,

  // EVENTS
  input  logic                close_epoch,
  input  logic                alloc_valid,
  input  logic [SLOT_W-1:0]   alloc_slot,
  input  logic                sent_valid,
  input  logic [SLOT_W-1:0]   sent_slot,

  // RETIREMENT CONDITIONS
  input  logic [EPOCHS-1:0]   write_inflight,
  input  logic [EPOCHS-1:0]   row_nonempty,
  input  logic [EPOCHS-1:0]   lines_pending,
  input  logic                queue_empty,

  // EPOCH STATE
  output logic [EPOCH_W-1:0]  head,
  output logic [EPOCH_W-1:0]  tail,
  output logic [SLOT_W-1:0]   head_slot,
  output logic [SLOT_W-1:0]   tail_slot,
  output logic                can_close,
  output logic                head_nonempty,
  output logic                retire,
  output logic [4:0]          in_flight,
  output logic                empty,

  output logic                ev_ack,
  output logic                ev_ack_error
);

  localparam int COUNT_W = 11;

  // ACKNOWLEDGMENT PORT REGISTER
  // The valid flop has no reset. An acknowledgment counts only if the core
  // was out of reset in the cycle it was sampled.
  logic               ack_valid_q;
  logic [EPOCH_W-1:0] ack_epoch_q;
  logic               ack_running;

  always_ff @(posedge clk) begin
    ack_valid_q <= ack_valid;
    ack_epoch_q <= ack_epoch;
    ack_running <= rst_n;
  end

  // COUNTS
  logic [EPOCHS-1:0][COUNT_W-1:0] alloc_count;
  logic [EPOCHS-1:0][COUNT_W-1:0] sent_count;
  logic [COUNT_W-1:0]             tail_alloc;
  logic [COUNT_W-1:0]             tail_sent;

  assign head_slot = head[SLOT_W-1:0];
  assign tail_slot = tail[SLOT_W-1:0];
  assign tail_alloc = alloc_count[tail_slot];
  assign tail_sent = sent_count[tail_slot];

  // ACKNOWLEDGMENT CHECK
  // Each slot tests its own sent count, so no count is selected by the tail
  // on the way to the counters.
  logic [EPOCHS-1:0] sent_zero;
  logic [EPOCHS-1:0] ack_slot_onehot;
  logic [EPOCHS-1:0] ack_take_slot;
  logic              ack_taken;
  logic              ack_is_tail;
  logic              ack_ok;

  always_comb begin
    for (int s = 0; s < EPOCHS; s++) begin
      sent_zero[s] = sent_count[s] == '0;
    end
  end

  assign ack_taken = ack_valid_q & ack_running;
  assign ack_is_tail = ack_epoch_q == tail;
  assign ack_slot_onehot = EPOCHS'(1) << ack_epoch_q[SLOT_W-1:0];
  assign ack_take_slot = {EPOCHS{ack_taken & ack_is_tail}} & ack_slot_onehot & ~sent_zero;
  assign ack_ok = |ack_take_slot;
  assign ev_ack = ack_ok;
  assign ev_ack_error = ack_taken & ~ack_ok;

  // RETIREMENT
  // The last acknowledgment retires the tail in the cycle it is registered,
  // so the drain can raise dr_valid for the next epoch at the following edge.
  logic tail_settled;
  logic counts_zero;
  logic counts_last;

  assign tail_settled = (tail != head) & ~write_inflight[tail_slot] & ~row_nonempty[tail_slot] & ~lines_pending[tail_slot];
  assign counts_zero = (tail_alloc == '0) & (tail_sent == '0);
  assign counts_last = (tail_alloc == COUNT_W'(1)) & (tail_sent == COUNT_W'(1));
  assign retire = tail_settled & (counts_zero | (counts_last & ack_ok));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_count <= '0;
      sent_count <= '0;
    end else begin
      for (int s = 0; s < EPOCHS; s++) begin
        alloc_count[s] <= alloc_count[s] + COUNT_W'(alloc_valid && alloc_slot == SLOT_W'(s)) - COUNT_W'(ack_take_slot[s]);
        sent_count[s] <= sent_count[s] + COUNT_W'(sent_valid && sent_slot == SLOT_W'(s)) - COUNT_W'(ack_take_slot[s]);
      end
    end
  end

  // HEAD AND TAIL
  logic [EPOCH_W-1:0] spread;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      head <= head + EPOCH_W'(close_epoch);
      tail <= tail + EPOCH_W'(retire);
    end
  end

  assign spread = head - tail;
  assign can_close = spread < EPOCH_W'(EPOCHS - 1);
  assign in_flight = {1'b0, spread} + 5'd1;
  assign head_nonempty = alloc_count[head_slot] != '0;
  assign empty = queue_empty & (head == tail) & ~head_nonempty;

endmodule
