// Drain picker, skid queue and drain port.
module pb_drain
  import pb_pkg::*;
#(
  parameter int EPOCHS = 8,
  localparam int SLOT_W = $clog2(EPOCHS)
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // DRAIN PORT
  output logic                            dr_valid,        // register, gated by the reset at the top
  input  logic                            dr_ready,
  output logic [ADDR_W-1:0]               dr_addr,
  output logic [DATA_W-1:0]               dr_data,
  output logic [BE_W-1:0]                 dr_mask,
  output logic [EPOCH_W-1:0]              dr_epoch,

  // EPOCHS
  input  logic [EPOCH_W-1:0]              head,
  input  logic [EPOCH_W-1:0]              tail,
  input  logic                            retire,
  input  logic [EPOCHS-1:0]               write_inflight,
  input  logic [EPOCHS-1:0]               row_nonempty,    // any bank

  // BANK PICKERS
  output logic [SLOT_W-1:0]               pick_slot,
  input  logic [BANKS-1:0]                cand_valid,
  input  logic [BANKS-1:0][LINE_W-1:0]    cand_line,

  // BANK ISSUE
  output logic [BANKS-1:0]                bank_req,
  output logic                            bank_aged,
  output logic [SLOT_W-1:0]               bank_slot,
  output logic [BANKS-1:0][LINE_W-1:0]    bank_line,
  input  logic [BANKS-1:0]                bank_grant,
  input  logic [BANKS-1:0]                write_req,       // write requests this cycle
  input  logic [BANKS-1:0]                write_busy,      // write granted last cycle
  input  logic [BANKS-1:0]                lookup_req,

  // RETURN BUS
  input  logic                            ret_valid,
  input  logic [TAG_W-1:0]                ret_tag,
  input  logic [DATA_W-1:0]               ret_data,
  input  logic [BE_W-1:0]                 ret_mask,

  // LINE RELEASE
  output logic [BANKS-1:0]                free_valid,
  output logic [LINE_W-1:0]               free_line,
  output logic                            sent_valid,
  output logic [SLOT_W-1:0]               sent_slot,
  output logic [EPOCHS-1:0]               lines_pending,

  // DRAIN HOLD
  input  logic                            hold_request,
  output logic                            drain_held,

  output logic                            ev_drained
);

  localparam int SKID_DEPTH = 4;
  localparam int SKID_W = 2;

  // DRAIN EPOCH
  // Once every line of the tail has been issued, the drain reads ahead into
  // the next epoch. Those lines wait behind the port with dr_valid low.
  logic [SLOT_W-1:0]  tail_slot;
  logic               tail_issued;
  logic [EPOCH_W-1:0] drain_epoch;
  logic [SLOT_W-1:0]  drain_slot;
  logic [EPOCH_W-1:0] pick_epoch;
  logic [EPOCH_W-1:0] cand_epoch;

  assign tail_slot = tail[SLOT_W-1:0];
  assign tail_issued = ~row_nonempty[tail_slot] & ~write_inflight[tail_slot] & (tail != head);
  assign drain_epoch = tail + EPOCH_W'(tail_issued);
  assign drain_slot = drain_epoch[SLOT_W-1:0];

  // The pickers answer a cycle after they see pick_slot, so a candidate
  // belongs to the epoch that was picked one cycle before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_epoch <= '0;
      cand_epoch <= '0;
    end else begin
      pick_epoch <= drain_epoch;
      cand_epoch <= pick_epoch;
    end
  end

  assign pick_slot = pick_epoch[SLOT_W-1:0];

  // HOLD
  // The request from the registers is taken again here, beside the issue logic.
  logic hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_request;
    end
  end

  // ISSUE
  logic [SKID_W:0]    skid_count;
  logic [1:0]         pace;
  logic [3:0]         age;
  logic [BANK_W-1:0]  rotate_start;
  logic [BANKS-1:0]   granted_before;
  logic               epoch_ready;
  logic               can_issue;
  logic [BANKS-1:0]   usable;
  logic [BANKS-1:0]   preferred;
  logic [BANKS-1:0]   chosen;
  logic               issued;
  logic [BANK_W-1:0]  issued_bank;
  logic [LINE_W-1:0]  issued_line;

  assign epoch_ready = (cand_epoch == drain_epoch) & (drain_epoch != head) & ~write_inflight[drain_slot];
  assign can_issue = epoch_ready & (skid_count != (SKID_W + 1)'(SKID_DEPTH)) & pace[1] & ~hold;

  // A bank's candidate is stale in the cycle after a grant there. The drain
  // keeps off banks that a write or lookup wants now, unless it has aged.
  assign usable = cand_valid & ~granted_before & ~write_busy;
  assign preferred = usable & ~write_req & ~lookup_req;

  function automatic logic [BANKS-1:0] rotate_first(input logic [BANKS-1:0] request, input logic [BANK_W-1:0] start);
    logic [BANKS-1:0]  pick;
    logic              found;
    logic [BANK_W-1:0] index;
    pick = '0;
    found = 1'b0;
    for (int k = 0; k < BANKS; k++) begin
      index = start + BANK_W'(k);
      if (!found && request[index]) begin
        pick[index] = 1'b1;
        found = 1'b1;
      end
    end
    return pick;
  endfunction

  assign chosen = rotate_first(bank_aged ? usable : preferred, rotate_start);
  assign bank_req = {BANKS{can_issue}} & chosen;
  assign bank_aged = age[3];
  assign bank_slot = drain_slot;
  assign bank_line = cand_line;

  assign issued = |bank_grant;

  always_comb begin
    issued_bank = '0;
    issued_line = '0;
    for (int b = 0; b < BANKS; b++) begin
      issued_bank |= {BANK_W{bank_grant[b]}} & BANK_W'(b);
      issued_line |= {LINE_W{bank_grant[b]}} & cand_line[b];
    end
  end

  // Pacing allows one issue per two cycles on average and one extra issue
  // after a gap, which keeps half of every bank's slots for writes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace <= 2'd2;
      age <= '0;
      rotate_start <= '0;
      granted_before <= '0;
    end else begin
      pace <= (issued ? pace - 2'd2 : pace) + 2'(pace != 2'd3 || issued);
      if (issued) begin
        age <= '0;
      end else if (can_issue && usable != '0 && !age[3]) begin
        age <= age + 4'd1;
      end
      if (issued) begin
        rotate_start <= issued_bank + BANK_W'(1);
      end
      granted_before <= bank_grant;
    end
  end

  // SKID QUEUE
  // An entry is taken at issue and filled when the line returns, four cycles
  // later and in issue order, so free entries are the issue credits.
  logic [SKID_DEPTH-1:0]                 skid_valid;
  logic [SKID_DEPTH-1:0]                 skid_filled;
  logic [SKID_DEPTH-1:0][EPOCH_W-1:0]    skid_epoch;
  logic [SKID_DEPTH-1:0][BANK_W-1:0]     skid_bank;
  logic [SKID_DEPTH-1:0][LINE_W-1:0]     skid_line;
  logic [SKID_DEPTH-1:0][TAG_W-1:0]      skid_tag;
  logic [SKID_DEPTH-1:0][DATA_W-1:0]     skid_data;
  logic [SKID_DEPTH-1:0][BE_W-1:0]       skid_mask;
  logic [SKID_W-1:0]                     issue_index;
  logic [SKID_W-1:0]                     fill_index;
  logic [SKID_W-1:0]                     read_index;
  logic                                  skid_head_ready;
  logic                                  move;

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic              gated_clk;
    logic [TAG_W-1:0]  tag;
    logic [DATA_W-1:0] data;
    logic [BE_W-1:0]   mask;

    pb_clock_gate u_gate (
      .clk         (clk),
      .enable      ((ret_valid & (fill_index == SKID_W'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      tag <= ret_tag;
      data <= ret_data;
      mask <= ret_mask;
    end

    assign skid_tag[i] = tag;
    assign skid_data[i] = data;
    assign skid_mask[i] = mask;
  end

  assign skid_head_ready = skid_valid[read_index] & skid_filled[read_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= '0;
      skid_filled <= '0;
      issue_index <= '0;
      fill_index <= '0;
      read_index <= '0;
      skid_count <= '0;
    end else begin
      if (issued) begin
        skid_valid[issue_index] <= 1'b1;
        skid_filled[issue_index] <= 1'b0;
        issue_index <= issue_index + SKID_W'(1);
      end
      if (ret_valid) begin
        skid_filled[fill_index] <= 1'b1;
        fill_index <= fill_index + SKID_W'(1);
      end
      if (move) begin
        skid_valid[read_index] <= 1'b0;
        read_index <= read_index + SKID_W'(1);
      end
      skid_count <= skid_count + (SKID_W + 1)'(issued) - (SKID_W + 1)'(move);
    end
  end

  always_ff @(posedge clk) begin
    if (issued) begin
      skid_epoch[issue_index] <= drain_epoch;
      skid_bank[issue_index] <= issued_bank;
      skid_line[issue_index] <= issued_line;
    end
  end

  // PORT REGISTER
  // dr_ready goes straight to the load enable and the queue pointer. A line
  // of the next epoch is held here with dr_valid low until the tail retires.
  logic               port_full;
  logic               port_valid;
  logic               handshake;
  logic [EPOCH_W-1:0] port_epoch;
  logic [BANK_W-1:0]  port_bank;
  logic [LINE_W-1:0]  port_line;
  logic [ADDR_W-1:0]  port_addr;
  logic [DATA_W-1:0]  port_data;
  logic [BE_W-1:0]    port_mask;
  logic               port_clk;

  assign port_valid = dr_valid & rst_n;
  assign handshake = port_valid & dr_ready;
  assign move = skid_head_ready & (~port_full | handshake);

  pb_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (move | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_addr <= {skid_tag[read_index], skid_line[read_index][LINE_W-1:WAY_W], skid_bank[read_index]};
    port_data <= skid_data[read_index];
    port_mask <= skid_mask[read_index];
  end

  // The compares against the tail and the next epoch are made before the
  // retire pulse arrives, which then only selects one of them.
  logic               skid_is_tail;
  logic               skid_is_next;
  logic               port_is_tail;
  logic               port_is_next;
  logic               full_next;
  logic               tail_next_held;
  logic               next_next_held;

  assign skid_is_tail = skid_epoch[read_index] == tail;
  assign skid_is_next = skid_epoch[read_index] == tail + EPOCH_W'(1);
  assign port_is_tail = port_epoch == tail;
  assign port_is_next = port_epoch == tail + EPOCH_W'(1);
  assign full_next = move | (port_full & ~handshake);
  assign tail_next_held = move ? skid_is_tail : port_is_tail;
  assign next_next_held = move ? skid_is_next : port_is_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_full <= 1'b0;
      port_epoch <= '0;
      port_bank <= '0;
      port_line <= '0;
      dr_valid <= 1'b0;
    end else begin
      port_full <= full_next;
      if (move) begin
        port_epoch <= skid_epoch[read_index];
        port_bank <= skid_bank[read_index];
        port_line <= skid_line[read_index];
      end
      dr_valid <= full_next & (retire ? next_next_held : tail_next_held);
    end
  end

  assign dr_addr = port_addr & {ADDR_W{port_valid}};
  assign dr_data = port_data & {DATA_W{port_valid}};
  assign dr_mask = port_mask & {BE_W{port_valid}};
  assign dr_epoch = port_epoch & {EPOCH_W{port_valid}};

  // RELEASE
  // The way is freed and the line counted as sent one cycle after the
  // handshake, before any acknowledgment of it can be registered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= '0;
      free_line <= '0;
      sent_valid <= 1'b0;
      sent_slot <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        free_valid[b] <= handshake & (port_bank == BANK_W'(b));
      end
      free_line <= port_line;
      sent_valid <= handshake;
      sent_slot <= port_epoch[SLOT_W-1:0];
    end
  end

  assign ev_drained = sent_valid;
  assign drain_held = hold & (skid_count == '0) & ~port_full;

  // LINES HELD
  always_comb begin
    lines_pending = {EPOCHS{port_full}} & (EPOCHS'(1) << port_epoch[SLOT_W-1:0]);
    for (int i = 0; i < SKID_DEPTH; i++) begin
      lines_pending |= {EPOCHS{skid_valid[i]}} & (EPOCHS'(1) << skid_epoch[i][SLOT_W-1:0]);
    end
  end

endmodule
