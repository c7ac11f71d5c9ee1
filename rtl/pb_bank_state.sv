// Line occupancy, epoch membership and drain picker of one bank.
module pb_bank_state
  import pb_pkg::*;
#(
  parameter int EPOCHS = 8,
  localparam int SLOT_W = $clog2(EPOCHS)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // SET READ FOR THE NEXT COMPARE
  input  logic [SET_W-1:0]    read_set,
  output logic [WAYS-1:0]     read_valid,     // registered

  // PARKED WRITE PROBE
  input  logic [SET_W-1:0]    probe_set,
  output logic                probe_free,

  // ALLOCATION
  input  logic                alloc_valid,
  input  logic [LINE_W-1:0]   alloc_line,
  input  logic [SLOT_W-1:0]   alloc_slot,

  // DRAIN ISSUE
  input  logic                issue_valid,
  input  logic [LINE_W-1:0]   issue_line,
  input  logic [SLOT_W-1:0]   issue_slot,

  // LINE FREE
  input  logic                free_valid,
  input  logic [LINE_W-1:0]   free_line,

  // PICKER
  input  logic [SLOT_W-1:0]   pick_slot,
  output logic                cand_valid,
  output logic [LINE_W-1:0]   cand_line,
  output logic [EPOCHS-1:0]   row_nonempty
);

  // STATE
  logic [LINES-1:0]             line_valid;
  logic [EPOCHS-1:0][LINES-1:0] member;

  // PENDING UPDATES
  // Allocations and drain issues reach the matrix one cycle late, so the late
  // compare result and the drain grant drive a few flops instead of the whole
  // matrix. The reads below add the pending updates back in where they are
  // needed, so the timing seen outside is that of an update at the end of the
  // request cycle. The pending lines are held decoded as two one-hot halves,
  // with the valid bit folded into the upper half, to keep decoders and wide
  // fanout off the picker path. The picker has its own upper half for issues,
  // qualified by its slot.
  function automatic logic [15:0] decode16(input logic [3:0] index);
    return 16'(1) << index;
  endfunction

  logic [EPOCHS-1:0]   pick_next;
  logic                alloc_pending;
  logic [LINE_W-1:0]   alloc_pending_line;
  logic [15:0]         alloc_high;
  logic [15:0]         alloc_low;
  logic [EPOCHS-1:0]   alloc_slot_onehot;
  logic [15:0]         issue_high;
  logic [15:0]         issue_low;
  logic [15:0]         issue_pick_high;
  logic [EPOCHS-1:0]   issue_slot_onehot;

  assign pick_next = EPOCHS'(1) << pick_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pending <= 1'b0;
      alloc_pending_line <= '0;
      alloc_high <= '0;
      alloc_low <= '0;
      alloc_slot_onehot <= '0;
      issue_high <= '0;
      issue_low <= '0;
      issue_pick_high <= '0;
      issue_slot_onehot <= '0;
    end else begin
      alloc_pending <= alloc_valid;
      alloc_pending_line <= alloc_line;
      alloc_high <= decode16(alloc_line[7:4]) & {16{alloc_valid}};
      alloc_low <= decode16(alloc_line[3:0]);
      alloc_slot_onehot <= EPOCHS'(1) << alloc_slot;
      issue_high <= decode16(issue_line[7:4]) & {16{issue_valid}};
      issue_low <= decode16(issue_line[3:0]);
      issue_pick_high <= decode16(issue_line[7:4]) & {16{issue_valid & (issue_slot == pick_slot)}};
      issue_slot_onehot <= EPOCHS'(1) << issue_slot;
    end
  end

  logic [LINES-1:0]  alloc_onehot;
  logic [LINES-1:0]  issue_onehot;
  logic [LINES-1:0]  issue_pick;
  logic [LINES-1:0]  free_onehot;

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      alloc_onehot[l] = alloc_high[l/16] & alloc_low[l%16];
      issue_onehot[l] = issue_high[l/16] & issue_low[l%16];
      issue_pick[l] = issue_pick_high[l/16] & issue_low[l%16];
    end
  end

  assign free_onehot = LINES'(free_valid) << free_line;

  // UPDATE
  // A pending allocation and a free never name the same line, because only a
  // free way is allocated and only a valid line is freed.
  logic [LINES-1:0]             line_valid_next;
  logic [EPOCHS-1:0][LINES-1:0] member_next;

  assign line_valid_next = (line_valid & ~free_onehot) | alloc_onehot;

  always_comb begin
    for (int s = 0; s < EPOCHS; s++) begin
      member_next[s] = member[s];
      member_next[s] &= ~(issue_onehot & {LINES{issue_slot_onehot[s]}});
      member_next[s] |= alloc_onehot & {LINES{alloc_slot_onehot[s]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= line_valid_next;
    end
  end

  // MEMBERSHIP CLOCK GATES
  // A row of 16 lines of one epoch slot changes only in reset and in a cycle
  // that allocates or issues one of its lines, so each row takes its clock
  // only then. The gate enables come straight from the pending-update flops.
  localparam int ROWS = LINES / 16;

  logic [EPOCHS-1:0][ROWS-1:0] member_enable;
  logic [EPOCHS-1:0][ROWS-1:0] member_clk;

  for (genvar s = 0; s < EPOCHS; s++) begin : g_member_slot
    for (genvar r = 0; r < ROWS; r++) begin : g_member_row
      assign member_enable[s][r] = ~rst_n
                                 | (issue_high[r] & issue_slot_onehot[s])
                                 | (alloc_high[r] & alloc_slot_onehot[s]);

      // A shut gate must leave its row as it is. The check starts when the
      // synchronized reset is released, because the rows and the enable flops
      // are unknown until a reset has acted on them.
      always_comb begin
        assert (rst_n !== 1'b1 || member_enable[s][r] || member_next[s][r*16 +: 16] == member[s][r*16 +: 16]);
      end

      pb_clock_gate u_gate (
        .clk         (clk),
        .enable      (member_enable[s][r]),
        .test_enable (scan_en),
        .gated_clk   (member_clk[s][r])
      );

      always_ff @(posedge member_clk[s][r]) begin
        if (!rst_n) begin
          member[s][r*16 +: 16] <= '0;
        end else begin
          member[s][r*16 +: 16] <= member_next[s][r*16 +: 16];
        end
      end
    end
  end

  // SET READ
  // The bank never has an operation in its request stage while an allocation
  // arrives, so the pending allocation and the free are the only updates that
  // the registered read has to add.
  function automatic logic [WAYS-1:0] set_bits(input logic valid, input logic [LINE_W-1:0] line, input logic [SET_W-1:0] set);
    return (WAYS'(valid) << line[WAY_W-1:0]) & {WAYS{line[LINE_W-1:WAY_W] == set}};
  endfunction

  logic [WAYS-1:0] read_now;

  assign read_now = (line_valid[read_set*WAYS +: WAYS] | set_bits(alloc_pending, alloc_pending_line, read_set)) & ~set_bits(free_valid, free_line, read_set);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= read_now;
    end
  end

  // PROBE
  assign probe_free = ~&(line_valid[probe_set*WAYS +: WAYS] | set_bits(alloc_pending, alloc_pending_line, probe_set));

  // PICKER ROW SELECT
  // The row of the picked slot is selected from the next state and registered,
  // so the search starts from flops. A drain issue that becomes pending in the
  // same cycle is taken off the registered row. The slot itself therefore
  // takes effect one cycle late. The drain moves to the next slot only once
  // the old row is empty, and the late candidate is then invalid, not wrong.
  // A pending allocation is not added back. The proof picker_addback
  // (proofs/) shows that the drain never issues in the cycle that would use
  // it, because its write still counts as in flight for the slot.
  logic [LINES-1:0]  row_next;
  logic [LINES-1:0]  row_held;
  logic [LINES-1:0]  pick_row;

  always_comb begin
    row_next = '0;
    for (int s = 0; s < EPOCHS; s++) begin
      row_next |= member_next[s] & {LINES{pick_next[s]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_held <= '0;
    end else begin
      row_held <= row_next;
    end
  end

  assign pick_row = row_held & ~issue_pick;

  // FIRST SET BIT
  // The 256 bits are searched as 16 groups of 16, so the search is two short
  // priority stages and an AND-OR select rather than one 256-bit chain.
  function automatic logic [15:0] lowest_onehot(input logic [15:0] bits);
    logic [15:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 16; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [3:0] encode16(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index |= {4{onehot[i]}} & 4'(i);
    end
    return index;
  endfunction

  logic [15:0]      group_any;
  logic [15:0][3:0] group_first;
  logic [15:0]      group_onehot;
  logic [3:0]       first_low;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |pick_row[16*g +: 16];
      group_first[g] = encode16(lowest_onehot(pick_row[16*g +: 16]));
    end
  end

  assign group_onehot = lowest_onehot(group_any);

  always_comb begin
    first_low = '0;
    for (int g = 0; g < 16; g++) begin
      first_low |= group_first[g] & {4{group_onehot[g]}};
    end
  end

  // REGISTERED OUTPUTS
  logic [EPOCHS-1:0] row_any;

  always_comb begin
    for (int s = 0; s < EPOCHS; s++) begin
      row_any[s] = |member_next[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_line <= '0;
      row_nonempty <= '0;
    end else begin
      cand_valid <= |group_any;
      cand_line <= {encode16(group_onehot), first_low};
      row_nonempty <= row_any;
    end
  end

endmodule
