// Host write queue, which orders writes, barriers and epoch closes.
module pb_ingress
  import pb_pkg::*;
#(
  parameter int EPOCHS = 8,
  localparam int SLOT_W = $clog2(EPOCHS)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // HOST WRITE PORT
  input  logic                                wr_valid,
  output logic                                wr_ready,        // register, gated by the reset at the top
  input  logic [ADDR_W-1:0]                   wr_addr,
  input  logic [DATA_W-1:0]                   wr_data,
  input  logic [BE_W-1:0]                     wr_be,
  input  logic                                wr_barrier,

  // EPOCHS
  input  logic [SLOT_W-1:0]                   head_slot,
  input  logic                                head_nonempty,
  input  logic                                can_close,
  output logic                                close_epoch,

  // BANK DISPATCH
  output logic [BANKS-1:0]                    bank_req,
  output logic                                bank_aged,
  output logic [ADDR_W-1:0]                   bank_addr,
  output logic [SLOT_W-1:0]                   bank_slot,
  output logic [QUEUE_W-1:0]                  bank_index,
  input  logic [BANKS-1:0]                    bank_grant,
  output logic [DATA_W-1:0]                   bus_data,
  output logic [BE_W-1:0]                     bus_be,

  // BANK RESULTS
  input  logic [BANKS-1:0]                    result_done,
  input  logic [BANKS-1:0]                    result_parked,
  input  logic [BANKS-1:0][QUEUE_W-1:0]       result_index,
  output logic [SET_W-1:0]                    probe_set,
  input  logic [BANKS-1:0]                    probe_free,

  // LOOKUP ORDERING
  output logic [QUEUE_DEPTH-1:0]              match_valid,
  output logic [QUEUE_DEPTH-1:0][ADDR_W-1:0]  match_addr,
  output logic [QUEUE_DEPTH-1:0]              match_load,      // entry loads wr_addr at this edge

  // DRAIN
  output logic [EPOCHS-1:0]                   write_inflight,
  output logic [BANKS-1:0]                    bank_busy,       // a write was granted there last cycle

  // REGISTERS
  input  logic                                flush_req,
  input  logic [15:0]                         idle_cycles,
  output logic                                flush_pending,
  output logic                                parked,
  output logic                                queue_empty,
  output logic                                ev_write,
  output logic                                ev_park
);

  localparam logic [1:0] STATE_EMPTY = 2'd0;
  localparam logic [1:0] STATE_PENDING = 2'd1;
  localparam logic [1:0] STATE_DISPATCHED = 2'd2;
  localparam logic [1:0] STATE_SECURED = 2'd3;

  // ENTRY STORAGE
  // The entry after the tail loads the port every cycle that wr_ready is
  // high, so the pins see only a register. The arrival is known one cycle
  // later from the registered wr_valid.
  logic [QUEUE_DEPTH-1:0][ADDR_W-1:0] entry_addr;
  logic [QUEUE_DEPTH-1:0][DATA_W-1:0] entry_data;
  logic [QUEUE_DEPTH-1:0][BE_W-1:0]   entry_be;
  logic [QUEUE_DEPTH-1:0]             entry_barrier;
  logic [QUEUE_DEPTH-1:0]             entry_has_data;
  logic [QUEUE_DEPTH-1:0]             entry_load;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic              gated_clk;
    logic [ADDR_W-1:0] addr;
    logic [DATA_W-1:0] data;
    logic [BE_W-1:0]   be;
    logic              barrier;

    pb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      addr <= wr_addr;
      data <= wr_data;
      be <= wr_be;
      barrier <= wr_barrier;
    end

    assign entry_addr[i] = addr;
    assign entry_data[i] = data;
    assign entry_be[i] = be;
    assign entry_barrier[i] = barrier;
    assign entry_has_data[i] = |be;
  end

  // QUEUE STATE
  logic [QUEUE_DEPTH-1:0][1:0]   state;
  logic [QUEUE_DEPTH-1:0]        entry_parked;
  logic [QUEUE_DEPTH-1:0]        entry_close_ahead;
  logic [QUEUE_W-1:0]            head_index;
  logic [QUEUE_W-1:0]            tail_index;
  logic [QUEUE_W:0]              count;
  logic                          port_valid;
  logic                          port_ready;
  logic                          arrive;

  assign arrive = port_valid & port_ready;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_load
    assign entry_load[i] = wr_ready & (tail_index + QUEUE_W'(arrive) == QUEUE_W'(i));
  end

  // BANK RESULTS
  logic               result_any_done;
  logic               result_any_park;
  logic [QUEUE_W-1:0] result_entry;

  always_comb begin
    result_entry = '0;
    for (int b = 0; b < BANKS; b++) begin
      result_entry |= {QUEUE_W{result_done[b] | result_parked[b]}} & result_index[b];
    end
  end

  assign result_any_done = |result_done;
  assign result_any_park = |result_parked;

  // PARK RECALL
  // A parked write takes back every later write already sent to its bank.
  // Only the one granted two cycles after it can be in flight there, and the
  // bank has dropped it.
  logic [QUEUE_DEPTH-1:0][QUEUE_W-1:0] rank;
  logic [QUEUE_W-1:0]                  park_rank;
  logic [QUEUE_DEPTH-1:0]              recall;

  assign park_rank = result_entry - head_index;

  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      rank[j] = QUEUE_W'(j) - head_index;
      recall[j] = result_parked[entry_addr[j][BANK_W-1:0]] & (state[j] == STATE_DISPATCHED) & (rank[j] > park_rank);
    end
  end

  // HEAD OF QUEUE
  logic [1:0] head_state;
  logic       head_secured;
  logic       head_barrier;
  logic       head_close_ahead;
  logic       barrier_close;
  logic       park_close;
  logic       close_ahead_done;
  logic       leave;

  assign head_state = state[head_index];
  assign head_secured = (head_state == STATE_SECURED) | ((head_state == STATE_DISPATCHED) & result_any_done & (result_entry == head_index));
  assign head_barrier = entry_barrier[head_index];
  assign barrier_close = head_secured & head_barrier & can_close;
  assign leave = head_secured & (~head_barrier | can_close);

  // A parked write that reaches the head closes the open epoch first, if that
  // epoch holds a line, so the lines that fill its set can drain.
  assign head_close_ahead = (head_state == STATE_PENDING) & entry_close_ahead[head_index];
  assign park_close = head_close_ahead & head_nonempty & can_close;
  assign close_ahead_done = head_close_ahead & (~head_nonempty | can_close);

  // FLUSH AND IDLE CLOSES
  logic        idle_pending;
  logic        closing_wait;
  logic        closing_ready;
  logic        closing_done;
  logic        idle_close;
  logic        idle_expired;
  logic        idle_start;
  logic        flush_pending_next;
  logic        idle_pending_next;
  logic [15:0] idle_count;

  assign closing_wait = flush_pending | idle_pending;
  assign queue_empty = (count == '0) & ~arrive;
  assign closing_ready = closing_wait & queue_empty;
  assign idle_close = closing_ready & head_nonempty & can_close;
  assign closing_done = closing_ready & (~head_nonempty | can_close);

  assign close_epoch = barrier_close | park_close | idle_close;

  // The count stops at its top value and is compared with "at least", so an
  // IDLE_CYCLES written below the idle time already passed expires at once.
  assign idle_expired = (idle_cycles != '0) & (idle_count >= idle_cycles - 16'd1);
  assign idle_start = ~idle_pending & ~arrive & head_nonempty & idle_expired;
  assign flush_pending_next = flush_req | (flush_pending & ~closing_done);
  assign idle_pending_next = idle_start | (idle_pending & ~closing_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      idle_pending <= 1'b0;
      idle_count <= '0;
    end else begin
      flush_pending <= flush_pending_next;
      idle_pending <= idle_pending_next;
      if (arrive || !head_nonempty || idle_pending || idle_expired) begin
        idle_count <= '0;
      end else if (idle_count != '1) begin
        idle_count <= idle_count + 16'd1;
      end
    end
  end

  // NEXT STATE
  logic [QUEUE_DEPTH-1:0][1:0] state_next;
  logic [QUEUE_DEPTH-1:0]      parked_next;
  logic [QUEUE_DEPTH-1:0]      close_ahead_next;

  always_comb begin
    state_next = state;
    parked_next = entry_parked;
    close_ahead_next = entry_close_ahead;

    if (arrive) begin
      state_next[tail_index] = entry_has_data[tail_index] ? STATE_PENDING : STATE_SECURED;
      parked_next[tail_index] = 1'b0;
      close_ahead_next[tail_index] = 1'b0;
    end

    if (result_any_done) begin
      state_next[result_entry] = STATE_SECURED;
    end

    if (result_any_park) begin
      state_next[result_entry] = STATE_PENDING;
      parked_next[result_entry] = 1'b1;
      close_ahead_next[result_entry] = 1'b1;
    end

    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      if (recall[j]) begin
        state_next[j] = STATE_PENDING;
      end
    end

    if (close_ahead_done) begin
      close_ahead_next[head_index] = 1'b0;
    end

    if (leave) begin
      state_next[head_index] = STATE_EMPTY;
    end
  end

  // CANDIDATE SEARCH
  // Only the oldest pending write may go, and nothing behind a barrier entry
  // goes before that entry has closed its epoch and left. The search turns
  // the queue into age order, takes the first pending entry with nothing
  // pending or blocking ahead of it, and turns the one-hot pick back.
  function automatic logic [QUEUE_DEPTH-1:0] oldest_eligible(
    input logic [QUEUE_DEPTH-1:0] pending,
    input logic [QUEUE_DEPTH-1:0] blocking,
    input logic [QUEUE_W-1:0]     start
  );
    logic [QUEUE_DEPTH-1:0] pending_by_age;
    logic [QUEUE_DEPTH-1:0] blocking_by_age;
    logic [QUEUE_DEPTH-1:0] ahead;
    logic [QUEUE_DEPTH-1:0] pick_by_age;
    logic [QUEUE_DEPTH-1:0] pick;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      pending_by_age[k] = pending[start + QUEUE_W'(k)];
      blocking_by_age[k] = blocking[start + QUEUE_W'(k)];
    end
    ahead[0] = 1'b0;
    for (int k = 1; k < QUEUE_DEPTH; k++) begin
      ahead[k] = ahead[k-1] | pending_by_age[k-1] | blocking_by_age[k-1];
    end
    pick_by_age = pending_by_age & ~ahead;
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      pick[j] = pick_by_age[QUEUE_W'(j) - start];
    end
    return pick;
  endfunction

  // The search reads the registered state and the arriving entry only, so
  // the bank results stay off it. It misses a park for one cycle, in which
  // no request is made, and a barrier entry that leaves blocks for one more
  // cycle. An arriving barrier without data may be picked for one cycle and
  // is then refused by the request check.
  logic [QUEUE_DEPTH-1:0] arrive_onehot;
  logic [QUEUE_DEPTH-1:0] search_pending;
  logic [QUEUE_DEPTH-1:0] search_blocking;

  assign arrive_onehot = QUEUE_DEPTH'(arrive) << tail_index;

  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      search_pending[j] = (state[j] == STATE_PENDING) | arrive_onehot[j];
      search_blocking[j] = ((state[j] != STATE_EMPTY) | arrive_onehot[j]) & entry_barrier[j];
    end
  end

  logic [QUEUE_DEPTH-1:0] candidate;        // one-hot
  logic [QUEUE_W-1:0]     candidate_index;
  logic                   granted;
  logic [QUEUE_DEPTH-1:0] stay_pick;
  logic [QUEUE_DEPTH-1:0] move_pick;

  assign granted = |bank_grant;

  // Both searches run before the grant arrives, which only picks between them.
  assign stay_pick = oldest_eligible(search_pending, search_blocking, head_index);
  assign move_pick = oldest_eligible(search_pending & ~candidate, search_blocking, head_index);

  always_comb begin
    candidate_index = '0;
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      candidate_index |= {QUEUE_W{candidate[j]}} & QUEUE_W'(j);
    end
  end

  // PARKED WRITE PROBE
  // The probe answers are registered and used a cycle later, which keeps the
  // banks' set select off the request path. Only the parked write itself can
  // allocate in its set, so a free way stays free.
  logic [ADDR_W-1:0]      candidate_addr;
  logic [BANKS-1:0]       probe_free_q;
  logic [BANK_W-1:0]      probe_bank;
  logic [QUEUE_DEPTH-1:0] probe_entry;
  logic                   probe_ready;

  assign probe_set = addr_set(candidate_addr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_free_q <= '0;
      probe_bank <= '0;
      probe_entry <= '0;
    end else begin
      probe_free_q <= probe_free;
      probe_bank <= addr_bank(candidate_addr);
      probe_entry <= candidate;
    end
  end

  assign probe_ready = probe_free_q[probe_bank];

  // REQUEST REGISTER
  // A write granted to a bank blocks that bank three cycles later, when its
  // result is still unknown. A write granted there then would slip past the
  // kill and overtake the write if it parked.
  logic [QUEUE_DEPTH-1:0]             entry_allowed;
  logic [QUEUE_DEPTH-1:0][BANKS-1:0]  entry_bank;
  logic [BANKS-1:0]                   stay_req;
  logic [BANKS-1:0]                   move_req;
  logic [ADDR_W-1:0]                  stay_addr;
  logic [ADDR_W-1:0]                  move_addr;
  logic [BANKS-1:0]                   granted_before;
  logic [BANKS-1:0]                   granted_earlier;
  logic [3:0]                         age;

  always_comb begin
    stay_req = '0;
    move_req = '0;
    stay_addr = '0;
    move_addr = '0;
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      entry_allowed[j] = entry_has_data[j] & (~entry_parked[j] | (~entry_close_ahead[j] & probe_ready & probe_entry[j]));
      entry_bank[j] = BANKS'(1) << addr_bank(entry_addr[j]);
      stay_req |= {BANKS{stay_pick[j] & entry_allowed[j]}} & entry_bank[j];
      move_req |= {BANKS{move_pick[j] & entry_allowed[j]}} & entry_bank[j];
      stay_addr |= {ADDR_W{stay_pick[j]}} & entry_addr[j];
      move_addr |= {ADDR_W{move_pick[j]}} & entry_addr[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= '0;
      bank_req <= '0;
      granted_before <= '0;
      granted_earlier <= '0;
      age <= '0;
    end else begin
      candidate <= granted ? move_pick : stay_pick;
      bank_req <= (granted ? move_req : stay_req) & ~granted_earlier & ~{BANKS{result_any_park}};
      granted_before <= bank_grant;
      granted_earlier <= granted_before;
      if (granted || bank_req == '0) begin
        age <= '0;
      end else if (!age[3]) begin
        age <= age + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_addr <= granted ? move_addr : stay_addr;
  end

  assign bank_aged = age[3];
  assign bank_addr = candidate_addr;
  assign bank_index = candidate_index;
  assign bank_slot = head_slot;
  assign bank_busy = granted_before;

  // QUEUE UPDATE
  // A write may arrive in the next cycle whatever wr_valid does now, so
  // wr_ready counts that entry as taken already.
  logic [QUEUE_W:0] count_next;

  assign count_next = count + (QUEUE_W + 1)'(arrive) - (QUEUE_W + 1)'(leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      entry_parked <= '0;
      entry_close_ahead <= '0;
      head_index <= '0;
      tail_index <= '0;
      count <= '0;
      port_ready <= 1'b0;
      wr_ready <= 1'b1;
    end else begin
      state <= state_next;
      entry_parked <= parked_next;
      entry_close_ahead <= close_ahead_next;
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (granted && candidate[j]) begin
          state[j] <= STATE_DISPATCHED;
          entry_parked[j] <= 1'b0;
        end
      end
      head_index <= head_index + QUEUE_W'(leave);
      tail_index <= tail_index + QUEUE_W'(arrive);
      count <= count_next;
      port_ready <= wr_ready;
      wr_ready <= (count_next + (QUEUE_W + 1)'(wr_ready) < (QUEUE_W + 1)'(QUEUE_DEPTH)) & ~flush_pending_next & ~idle_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    port_valid <= wr_valid;
  end

  // DATA BUS
  // The data follows the grant by two cycles, when the bank compares.
  logic               bus_load;
  logic [QUEUE_W-1:0] bus_entry;
  logic               bus_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_load <= 1'b0;
      bus_entry <= '0;
    end else begin
      bus_load <= granted;
      bus_entry <= candidate_index;
    end
  end

  pb_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_data <= entry_data[bus_entry];
    bus_be <= entry_be[bus_entry];
  end

  // WRITES IN FLIGHT
  // A write counts for its epoch from the grant until its member bit shows in
  // the registered row summary, four cycles later.
  logic [3:0][EPOCHS-1:0] flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight <= '0;
    end else begin
      flight[0] <= {EPOCHS{granted}} & (EPOCHS'(1) << head_slot);
      flight[1] <= flight[0];
      flight[2] <= flight[1];
      flight[3] <= flight[2];
    end
  end

  assign write_inflight = flight[0] | flight[1] | flight[2] | flight[3];

  // LOOKUP ORDERING
  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      match_valid[j] = (state[j] == STATE_PENDING) | (state[j] == STATE_DISPATCHED) | (arrive & (tail_index == QUEUE_W'(j)));
    end
  end

  assign match_addr = entry_addr;
  assign match_load = entry_load;

  // STATUS AND EVENTS
  assign parked = |entry_parked;
  assign ev_write = arrive;
  assign ev_park = result_any_park;

endmodule
