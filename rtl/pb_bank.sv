// One bank: slot scheduler, tag compare and way pick, byte merge, return register and SRAMs.
module pb_bank
  import pb_pkg::*;
#(
  parameter int EPOCHS = 8,
  parameter int BANK = 0,
  localparam int SLOT_W = $clog2(EPOCHS)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [SLOT_W-1:0]   tail_slot,      // unused, the tag row marks the newest line

  // LOOKUP REQUEST
  input  logic                lk_req,
  input  logic [ADDR_W-1:0]   lk_addr,
  output logic                lk_grant,

  // WRITE REQUEST
  input  logic                wr_req,
  input  logic                wr_aged,
  input  logic [ADDR_W-1:0]   wr_addr,
  input  logic [SLOT_W-1:0]   wr_slot,
  input  logic [QUEUE_W-1:0]  wr_index,
  output logic                wr_grant,

  // DRAIN REQUEST
  input  logic                dr_req,
  input  logic                dr_aged,
  input  logic [LINE_W-1:0]   dr_line,
  input  logic [SLOT_W-1:0]   dr_slot,
  output logic                dr_grant,

  // WRITE DATA BUS
  input  logic [DATA_W-1:0]   wr_bus_data,
  input  logic [BE_W-1:0]     wr_bus_be,

  // WRITE RESULT
  output logic                wr_done,
  output logic                wr_parked,
  output logic [QUEUE_W-1:0]  wr_done_index,
  output logic                alloc_valid,
  output logic [SLOT_W-1:0]   alloc_slot,

  // LOOKUP RETURN
  output logic                lk_ret_valid,
  output logic                lk_ret_hit,
  output logic [DATA_W-1:0]   lk_ret_data,
  output logic [BE_W-1:0]     lk_ret_mask,

  // DRAIN RETURN
  output logic                dr_ret_valid,
  output logic [TAG_W-1:0]    dr_ret_tag,
  output logic [DATA_W-1:0]   dr_ret_data,
  output logic [BE_W-1:0]     dr_ret_mask,

  // DRAIN PICKER
  input  logic [SLOT_W-1:0]   pick_slot,
  output logic                cand_valid,
  output logic [LINE_W-1:0]   cand_line,
  output logic [EPOCHS-1:0]   row_nonempty,

  // PARKED WRITE PROBE
  input  logic [SET_W-1:0]    probe_set,
  output logic                probe_free,

  // LINE FREE
  input  logic                free_valid,
  input  logic [LINE_W-1:0]   free_line
);

  // REQUEST REGISTER (D+1)
  logic                req_write;
  logic                req_lookup;
  logic                req_drain;
  logic [SET_W-1:0]    req_set;
  logic [TAG_W-1:0]    req_tag;
  logic [SLOT_W-1:0]   req_slot;
  logic [QUEUE_W-1:0]  req_index;
  logic [WAY_W-1:0]    req_way;

  // SLOT SCHEDULER
  // A write owns the tag port in the two cycles after its grant, so the bank
  // takes nothing in the cycle after a write grant.
  logic lk_want;
  logic wr_want;
  logic aged_drain;
  logic aged_write;
  logic bank_open;

  assign lk_want = lk_req & (addr_bank(lk_addr) == BANK_W'(BANK));
  assign wr_want = wr_req & (addr_bank(wr_addr) == BANK_W'(BANK));
  assign aged_drain = dr_req & dr_aged;
  assign aged_write = wr_want & wr_aged;
  assign bank_open = rst_n & ~req_write;

  // The drain asks for a bank that a write or lookup wants only once it has
  // aged, so a drain request is granted whenever the bank is open. The proof
  // drain_request (proofs/) shows this for every state of the drain.
  assign dr_grant = bank_open & dr_req;
  assign wr_grant = bank_open & wr_want & ~aged_drain & (wr_aged | ~lk_want);
  assign lk_grant = bank_open & lk_want & ~aged_drain & ~aged_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_write <= 1'b0;
      req_lookup <= 1'b0;
      req_drain <= 1'b0;
      req_set <= '0;
      req_tag <= '0;
      req_slot <= '0;
      req_index <= '0;
      req_way <= '0;
    end else begin
      req_write <= wr_grant;
      req_lookup <= lk_grant;
      req_drain <= dr_grant;
      req_set <= ({SET_W{wr_grant}} & addr_set(wr_addr)) | ({SET_W{lk_grant}} & addr_set(lk_addr)) | ({SET_W{dr_grant}} & dr_line[LINE_W-1:WAY_W]);
      req_tag <= ({TAG_W{wr_grant}} & addr_tag(wr_addr)) | ({TAG_W{lk_grant}} & addr_tag(lk_addr));
      req_slot <= {SLOT_W{wr_grant}} & wr_slot;
      req_index <= {QUEUE_W{wr_grant}} & wr_index;
      req_way <= {WAY_W{dr_grant}} & dr_line[WAY_W-1:0];
    end
  end

  // COMPARE REGISTER (D+2)
  // A write that parks kills the next write to this bank, which was granted in
  // the same cycle and is in the request register. The ingress recalls it.
  logic                cmp_write;
  logic                cmp_lookup;
  logic                cmp_drain;
  logic [SET_W-1:0]    cmp_set;
  logic [TAG_W-1:0]    cmp_tag;
  logic [SLOT_W-1:0]   cmp_slot;
  logic [QUEUE_W-1:0]  cmp_index;
  logic [WAY_W-1:0]    cmp_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_write <= 1'b0;
      cmp_lookup <= 1'b0;
      cmp_drain <= 1'b0;
      cmp_set <= '0;
      cmp_tag <= '0;
      cmp_slot <= '0;
      cmp_index <= '0;
      cmp_way <= '0;
    end else begin
      cmp_write <= req_write & ~wr_parked;
      cmp_lookup <= req_lookup;
      cmp_drain <= req_drain;
      cmp_set <= req_set;
      cmp_tag <= req_tag;
      cmp_slot <= req_slot;
      cmp_index <= req_index;
      cmp_way <= req_way;
    end
  end

  // TAG MACRO
  // Only one of the request and compare registers uses the tag port in any
  // cycle, so the address select is a register and stays off the compare path.
  logic [TAG_ROW_W-1:0] tag_rdata;
  logic [TAG_ROW_W-1:0] tag_wdata;
  logic [SET_W-1:0]     tag_addr;
  logic                 tag_ce;
  logic                 cmp_alloc;

  assign tag_addr = ({SET_W{cmp_write}} & cmp_set) | ({SET_W{~cmp_write}} & req_set);
  assign tag_ce = req_write | req_lookup | req_drain | cmp_write;

  pb_sram_tag u_tag (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (cmp_alloc),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  // LINE STATE
  logic [WAYS-1:0]     set_valid;
  logic [WAYS-1:0]     free_way_onehot;
  logic [WAY_W-1:0]    free_way;
  logic                any_free;

  pb_bank_state #(
    .EPOCHS (EPOCHS)
  ) u_state (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_set     (req_set),
    .read_valid   (set_valid),
    .probe_set    (probe_set),
    .probe_free   (probe_free),
    .alloc_valid  (cmp_alloc),
    .alloc_line   ({cmp_set, free_way}),
    .alloc_slot   (cmp_slot),
    .issue_valid  (dr_grant),
    .issue_line   (dr_line),
    .issue_slot   (dr_slot),
    .free_valid   (free_valid),
    .free_line    (free_line),
    .pick_slot    (pick_slot),
    .cand_valid   (cand_valid),
    .cand_line    (cand_line),
    .row_nonempty (row_nonempty)
  );

  // The valid bits of the set are read in the request stage and registered,
  // so the free way is ready long before the tag row.
  assign free_way_onehot[0] = ~set_valid[0];
  assign free_way_onehot[1] = ~set_valid[1] & set_valid[0];
  assign free_way_onehot[2] = ~set_valid[2] & &set_valid[1:0];
  assign free_way_onehot[3] = ~set_valid[3] & &set_valid[2:0];
  assign free_way = {free_way_onehot[3] | free_way_onehot[2], free_way_onehot[3] | free_way_onehot[1]};
  assign any_free = ~&set_valid;

  // TAG COMPARE AND WAY PICK
  // Lines of one tag are allocated and freed in epoch order, so the newest
  // valid hit is the one allocated last. An allocation marks every hit in the
  // row as superseded, and the newest hit is the one hit left unmarked. This
  // keeps the epoch age, and with it the tail, off the address path.
  logic [WAYS-1:0][TAG_W-1:0]  row_tag;
  logic [WAYS-1:0][SLOT_W-1:0] row_slot;
  logic [WAYS-1:0]             row_superseded;
  logic [WAYS-1:0]             way_hit;
  logic [WAYS-1:0]             way_own;
  logic [WAYS-1:0]             newest_onehot;
  logic [WAY_W-1:0]            newest_way;
  logic [WAY_W-1:0]            own_way;
  logic                        any_hit;
  logic                        any_own;
  logic                        cmp_park;
  logic                        cmp_secure;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      row_tag[w] = tag_rdata[WAY_FIELD_W*w +: TAG_W];
      row_slot[w] = tag_rdata[WAY_FIELD_W*w + SLOT_LSB +: SLOT_W];
      row_superseded[w] = tag_rdata[WAY_FIELD_W*w + SUPERSEDED_BIT];
      way_hit[w] = set_valid[w] & (row_tag[w] == cmp_tag);
      way_own[w] = way_hit[w] & (row_slot[w] == cmp_slot);
      newest_onehot[w] = way_hit[w] & ~row_superseded[w];
    end
  end

  assign newest_way = {newest_onehot[3] | newest_onehot[2], newest_onehot[3] | newest_onehot[1]};
  assign own_way = {way_own[3] | way_own[2], way_own[3] | way_own[1]};
  assign any_hit = |way_hit;
  assign any_own = |way_own;

  // The write slot is always the head, so a line of the own epoch is also the
  // newest hit and the seed source is the newest hit in every case.
  assign cmp_alloc = cmp_write & ~any_own & any_free;
  assign cmp_park = cmp_write & ~any_own & ~any_free;
  assign cmp_secure = cmp_write & (any_own | any_free);

  // TAG ROW WRITE
  // The row is written only on an allocation. The free way takes the new tag,
  // and every other way is written back as read, with its hit marked as
  // superseded.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tag_wdata[WAY_FIELD_W*w +: WAY_FIELD_W] = '0;
      if (free_way_onehot[w]) begin
        tag_wdata[WAY_FIELD_W*w +: TAG_W] = cmp_tag;
        tag_wdata[WAY_FIELD_W*w + SLOT_LSB +: SLOT_W] = cmp_slot;
        tag_wdata[WAY_FIELD_W*w + WRITTEN_BIT] = 1'b1;
      end else begin
        tag_wdata[WAY_FIELD_W*w +: WRITTEN_BIT + 1] = tag_rdata[WAY_FIELD_W*w +: WRITTEN_BIT + 1];
        tag_wdata[WAY_FIELD_W*w + SUPERSEDED_BIT] = row_superseded[w] | way_hit[w];
      end
    end
  end

  // WRITE RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_done <= 1'b0;
      wr_parked <= 1'b0;
      wr_done_index <= '0;
      alloc_valid <= 1'b0;
      alloc_slot <= '0;
    end else begin
      wr_done <= cmp_secure;
      wr_parked <= cmp_park;
      wr_done_index <= {QUEUE_W{cmp_write}} & cmp_index;
      alloc_valid <= cmp_alloc;
      alloc_slot <= {SLOT_W{cmp_alloc}} & cmp_slot;
    end
  end

  // MERGE STAGE REGISTER (D+3)
  logic                mrg_write;
  logic                mrg_seed;
  logic [SET_W-1:0]    mrg_set;
  logic [WAY_W-1:0]    mrg_way;
  logic                mrg_lookup;
  logic                mrg_hit;
  logic                mrg_drain;
  logic [TAG_W-1:0]    mrg_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mrg_write <= 1'b0;
      mrg_seed <= 1'b0;
      mrg_set <= '0;
      mrg_way <= '0;
      mrg_lookup <= 1'b0;
      mrg_hit <= 1'b0;
      mrg_drain <= 1'b0;
      mrg_tag <= '0;
    end else begin
      mrg_write <= cmp_secure;
      mrg_seed <= any_hit;
      mrg_set <= cmp_set;
      mrg_way <= any_own ? own_way : free_way;
      mrg_lookup <= cmp_lookup;
      mrg_hit <= cmp_lookup & any_hit;
      mrg_drain <= cmp_drain;
      mrg_tag <= {TAG_W{cmp_drain}} & row_tag[cmp_way];
    end
  end

  // MERGE REGISTER
  // The ingress drives the bus with the data of the write in the compare stage.
  logic                merge_clk;
  logic [DATA_W-1:0]   merge_data;
  logic [BE_W-1:0]     merge_be;

  pb_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (cmp_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (!rst_n) begin
      merge_data <= '0;
      merge_be <= '0;
    end else begin
      merge_data <= wr_bus_data;
      merge_be <= wr_bus_be;
    end
  end

  // DATA AND MASK MACROS
  // A write reads its seed line in the compare stage and writes the merged line
  // one cycle later. The scheduler never puts a read in that second cycle.
  logic [DATA_W-1:0]   data_rdata;
  logic [DATA_W-1:0]   data_wdata;
  logic [BE_W-1:0]     mask_rdata;
  logic [BE_W-1:0]     mask_wdata;
  logic [WAY_W-1:0]    read_way;
  logic [LINE_W-1:0]   line_addr;
  logic                line_ce;

  assign read_way = ({WAY_W{cmp_drain}} & cmp_way) | ({WAY_W{~cmp_drain}} & newest_way);
  assign line_addr = ({LINE_W{mrg_write}} & {mrg_set, mrg_way}) | ({LINE_W{~mrg_write}} & {cmp_set, read_way});
  assign line_ce = cmp_write | cmp_lookup | cmp_drain | mrg_write;

  pb_sram_data u_data0 (
    .clk   (clk),
    .ce    (line_ce),
    .we    (mrg_write),
    .addr  (line_addr),
    .wdata (data_wdata[127:0]),
    .rdata (data_rdata[127:0])
  );

  pb_sram_data u_data1 (
    .clk   (clk),
    .ce    (line_ce),
    .we    (mrg_write),
    .addr  (line_addr),
    .wdata (data_wdata[255:128]),
    .rdata (data_rdata[255:128])
  );

  pb_sram_data u_data2 (
    .clk   (clk),
    .ce    (line_ce),
    .we    (mrg_write),
    .addr  (line_addr),
    .wdata (data_wdata[383:256]),
    .rdata (data_rdata[383:256])
  );

  pb_sram_data u_data3 (
    .clk   (clk),
    .ce    (line_ce),
    .we    (mrg_write),
    .addr  (line_addr),
    .wdata (data_wdata[511:384]),
    .rdata (data_rdata[511:384])
  );

  pb_sram_mask u_mask (
    .clk   (clk),
    .ce    (line_ce),
    .we    (mrg_write),
    .addr  (line_addr),
    .wdata (mask_wdata),
    .rdata (mask_rdata)
  );

  // BYTE MERGE
  // Bytes outside a line's mask are always zero, so a seeded merge needs no
  // mask on the old data.
  logic [DATA_W-1:0]   new_bytes;
  logic [DATA_W-1:0]   old_bytes;

  always_comb begin
    for (int b = 0; b < BE_W; b++) begin
      new_bytes[8*b +: 8] = {8{merge_be[b]}};
      old_bytes[8*b +: 8] = {8{~merge_be[b] & mrg_seed}};
    end
  end

  assign data_wdata = (merge_data & new_bytes) | (data_rdata & old_bytes);
  assign mask_wdata = merge_be | (mask_rdata & {BE_W{mrg_seed}});

  // RETURN REGISTER (D+4)
  // One register serves both return buses, since a bank returns at most one
  // lookup or drain per cycle. The outputs are zero when it holds neither.
  logic                ret_clk;
  logic                ret_lookup;
  logic                ret_hit;
  logic                ret_drain;
  logic [DATA_W-1:0]   ret_data;
  logic [BE_W-1:0]     ret_mask;
  logic [TAG_W-1:0]    ret_tag;

  pb_clock_gate u_ret_gate (
    .clk         (clk),
    .enable      (mrg_lookup | mrg_drain | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    if (!rst_n) begin
      ret_data <= '0;
      ret_mask <= '0;
      ret_tag <= '0;
    end else begin
      ret_data <= data_rdata;
      ret_mask <= mask_rdata;
      ret_tag <= mrg_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_lookup <= 1'b0;
      ret_hit <= 1'b0;
      ret_drain <= 1'b0;
    end else begin
      ret_lookup <= mrg_lookup;
      ret_hit <= mrg_hit;
      ret_drain <= mrg_drain;
    end
  end

  assign lk_ret_valid = ret_lookup;
  assign lk_ret_hit = ret_hit;
  assign lk_ret_data = ret_data & {DATA_W{ret_hit}};
  assign lk_ret_mask = ret_mask & {BE_W{ret_hit}};

  assign dr_ret_valid = ret_drain;
  assign dr_ret_tag = ret_tag & {TAG_W{ret_drain}};
  assign dr_ret_data = ret_data & {DATA_W{ret_drain}};
  assign dr_ret_mask = ret_mask & {BE_W{ret_drain}};

endmodule
