// Epoch-ordered persist buffer of one DDR5 channel.
module sheathbill_pb
  import pb_pkg::*;
#(
  parameter int EPOCHS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pclk,
  input  logic                presetn,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [63:0]         scan_in,
  output logic [63:0]         scan_out,

  // HOST WRITE
  input  logic                wr_valid,
  output logic                wr_ready,
  input  logic [ADDR_W-1:0]   wr_addr,
  input  logic [DATA_W-1:0]   wr_data,
  input  logic [BE_W-1:0]     wr_be,
  input  logic                wr_barrier,

  // LOOKUP
  input  logic                lk_req_valid,
  output logic                lk_req_ready,
  input  logic [ADDR_W-1:0]   lk_req_addr,
  output logic                lk_rsp_valid,
  output logic                lk_rsp_hit,
  output logic [DATA_W-1:0]   lk_rsp_data,
  output logic [BE_W-1:0]     lk_rsp_mask,

  // DRAIN
  output logic                dr_valid,
  input  logic                dr_ready,
  output logic [ADDR_W-1:0]   dr_addr,
  output logic [DATA_W-1:0]   dr_data,
  output logic [BE_W-1:0]     dr_mask,
  output logic [EPOCH_W-1:0]  dr_epoch,

  // ACKNOWLEDGMENT
  input  logic                ack_valid,
  input  logic [EPOCH_W-1:0]  ack_epoch,

  // APB
  input  logic [11:0]         apb_paddr,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr
);

  localparam int SLOT_W = $clog2(EPOCHS);

  // The chains are stitched after synthesis.
  assign scan_out = '0;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  pb_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  pb_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // BANK SIGNALS
  logic [BANKS-1:0]                  lk_req;
  logic [ADDR_W-1:0]                 lk_addr;
  logic [BANKS-1:0]                  lk_grant;
  logic [BANKS-1:0]                  wr_req;
  logic                              wr_aged;
  logic [ADDR_W-1:0]                 wr_bank_addr;
  logic [SLOT_W-1:0]                 wr_slot;
  logic [QUEUE_W-1:0]                wr_index;
  logic [BANKS-1:0]                  wr_grant;
  logic [BANKS-1:0]                  dr_req;
  logic                              dr_aged;
  logic [BANKS-1:0][LINE_W-1:0]      dr_line;
  logic [SLOT_W-1:0]                 dr_slot;
  logic [BANKS-1:0]                  dr_grant;
  logic [DATA_W-1:0]                 wr_bus_data;
  logic [BE_W-1:0]                   wr_bus_be;
  logic [BANKS-1:0]                  wr_done;
  logic [BANKS-1:0]                  wr_parked;
  logic [BANKS-1:0][QUEUE_W-1:0]     wr_done_index;
  logic [BANKS-1:0]                  alloc_valid;
  logic [BANKS-1:0][SLOT_W-1:0]      alloc_slot;
  logic [BANKS-1:0]                  lk_ret_valid;
  logic [BANKS-1:0]                  lk_ret_hit;
  logic [BANKS-1:0][DATA_W-1:0]      lk_ret_data;
  logic [BANKS-1:0][BE_W-1:0]        lk_ret_mask;
  logic [BANKS-1:0]                  dr_ret_valid;
  logic [BANKS-1:0][TAG_W-1:0]       dr_ret_tag;
  logic [BANKS-1:0][DATA_W-1:0]      dr_ret_data;
  logic [BANKS-1:0][BE_W-1:0]        dr_ret_mask;
  logic [SLOT_W-1:0]                 pick_slot;
  logic [BANKS-1:0]                  cand_valid;
  logic [BANKS-1:0][LINE_W-1:0]      cand_line;
  logic [BANKS-1:0][EPOCHS-1:0]      row_nonempty;
  logic [SET_W-1:0]                  probe_set;
  logic [BANKS-1:0]                  probe_free;
  logic [BANKS-1:0]                  free_valid;
  logic [LINE_W-1:0]                 free_line;
  logic [SLOT_W-1:0]                 tail_slot;

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    pb_bank #(
      .EPOCHS (EPOCHS),
      .BANK   (b)
    ) u_bank (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .tail_slot     (tail_slot),
      .lk_req        (lk_req[b]),
      .lk_addr       (lk_addr),
      .lk_grant      (lk_grant[b]),
      .wr_req        (wr_req[b]),
      .wr_aged       (wr_aged),
      .wr_addr       (wr_bank_addr),
      .wr_slot       (wr_slot),
      .wr_index      (wr_index),
      .wr_grant      (wr_grant[b]),
      .dr_req        (dr_req[b]),
      .dr_aged       (dr_aged),
      .dr_line       (dr_line[b]),
      .dr_slot       (dr_slot),
      .dr_grant      (dr_grant[b]),
      .wr_bus_data   (wr_bus_data),
      .wr_bus_be     (wr_bus_be),
      .wr_done       (wr_done[b]),
      .wr_parked     (wr_parked[b]),
      .wr_done_index (wr_done_index[b]),
      .alloc_valid   (alloc_valid[b]),
      .alloc_slot    (alloc_slot[b]),
      .lk_ret_valid  (lk_ret_valid[b]),
      .lk_ret_hit    (lk_ret_hit[b]),
      .lk_ret_data   (lk_ret_data[b]),
      .lk_ret_mask   (lk_ret_mask[b]),
      .dr_ret_valid  (dr_ret_valid[b]),
      .dr_ret_tag    (dr_ret_tag[b]),
      .dr_ret_data   (dr_ret_data[b]),
      .dr_ret_mask   (dr_ret_mask[b]),
      .pick_slot     (pick_slot),
      .cand_valid    (cand_valid[b]),
      .cand_line     (cand_line[b]),
      .row_nonempty  (row_nonempty[b]),
      .probe_set     (probe_set),
      .probe_free    (probe_free[b]),
      .free_valid    (free_valid[b]),
      .free_line     (free_line)
    );
  end

  // RETURN BUSES
  // Each bank drives zeros unless it returns, so the buses are plain ORs.
  logic                lookup_ret_valid;
  logic                lookup_ret_hit;
  logic [DATA_W-1:0]   lookup_ret_data;
  logic [BE_W-1:0]     lookup_ret_mask;
  logic                drain_ret_valid;
  logic [TAG_W-1:0]    drain_ret_tag;
  logic [DATA_W-1:0]   drain_ret_data;
  logic [BE_W-1:0]     drain_ret_mask;
  logic                alloc_any;
  logic [SLOT_W-1:0]   alloc_any_slot;
  logic [EPOCHS-1:0]   row_any;

  always_comb begin
    lookup_ret_data = '0;
    lookup_ret_mask = '0;
    drain_ret_tag = '0;
    drain_ret_data = '0;
    drain_ret_mask = '0;
    alloc_any_slot = '0;
    row_any = '0;
    for (int b = 0; b < BANKS; b++) begin
      lookup_ret_data |= lk_ret_data[b];
      lookup_ret_mask |= lk_ret_mask[b];
      drain_ret_tag |= dr_ret_tag[b];
      drain_ret_data |= dr_ret_data[b];
      drain_ret_mask |= dr_ret_mask[b];
      alloc_any_slot |= {SLOT_W{alloc_valid[b]}} & alloc_slot[b];
      row_any |= row_nonempty[b];
    end
  end

  assign lookup_ret_valid = |lk_ret_valid;
  assign lookup_ret_hit = |lk_ret_hit;
  assign drain_ret_valid = |dr_ret_valid;
  assign alloc_any = |alloc_valid;

  // EPOCHS
  logic [EPOCH_W-1:0]  head;
  logic [EPOCH_W-1:0]  tail;
  logic [SLOT_W-1:0]   head_slot;
  logic                can_close;
  logic                head_nonempty;
  logic                retire;
  logic [4:0]          in_flight;
  logic                buffer_empty;
  logic                close_epoch;
  logic                sent_valid;
  logic [SLOT_W-1:0]   sent_slot;
  logic [EPOCHS-1:0]   write_inflight;
  logic [EPOCHS-1:0]   lines_pending;
  logic                queue_empty;
  logic                ev_ack;
  logic                ev_ack_error;

  pb_epoch #(
    .EPOCHS (EPOCHS)
  ) u_epoch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ack_valid      (ack_valid),
    .ack_epoch      (ack_epoch),
    .close_epoch    (close_epoch),
    .alloc_valid    (alloc_any),
    .alloc_slot     (alloc_any_slot),
    .sent_valid     (sent_valid),
    .sent_slot      (sent_slot),
    .write_inflight (write_inflight),
    .row_nonempty   (row_any),
    .lines_pending  (lines_pending),
    .queue_empty    (queue_empty),
    .head           (head),
    .tail           (tail),
    .head_slot      (head_slot),
    .tail_slot      (tail_slot),
    .can_close      (can_close),
    .head_nonempty  (head_nonempty),
    .retire         (retire),
    .in_flight      (in_flight),
    .empty          (buffer_empty),
    .ev_ack         (ev_ack),
    .ev_ack_error   (ev_ack_error)
  );

  // INGRESS
  logic                wr_ready_reg;
  logic [BANKS-1:0]    write_busy;
  logic                flush_req;
  logic                flush_pending;
  logic [15:0]         idle_cycles;
  logic                parked;
  logic                ev_write;
  logic                ev_park;
  logic [QUEUE_DEPTH-1:0]             match_valid;
  logic [QUEUE_DEPTH-1:0][ADDR_W-1:0] match_addr;
  logic [QUEUE_DEPTH-1:0]             match_load;

  pb_ingress #(
    .EPOCHS (EPOCHS)
  ) u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready_reg),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_be          (wr_be),
    .wr_barrier     (wr_barrier),
    .head_slot      (head_slot),
    .head_nonempty  (head_nonempty),
    .can_close      (can_close),
    .close_epoch    (close_epoch),
    .bank_req       (wr_req),
    .bank_aged      (wr_aged),
    .bank_addr      (wr_bank_addr),
    .bank_slot      (wr_slot),
    .bank_index     (wr_index),
    .bank_grant     (wr_grant),
    .bus_data       (wr_bus_data),
    .bus_be         (wr_bus_be),
    .result_done    (wr_done),
    .result_parked  (wr_parked),
    .result_index   (wr_done_index),
    .probe_set      (probe_set),
    .probe_free     (probe_free),
    .match_valid    (match_valid),
    .match_addr     (match_addr),
    .match_load     (match_load),
    .write_inflight (write_inflight),
    .bank_busy      (write_busy),
    .flush_req      (flush_req),
    .idle_cycles    (idle_cycles),
    .flush_pending  (flush_pending),
    .parked         (parked),
    .queue_empty    (queue_empty),
    .ev_write       (ev_write),
    .ev_park        (ev_park)
  );

  // LOOKUP
  logic lk_req_ready_reg;
  logic ev_lookup;
  logic ev_lookup_hit;

  pb_lookup u_lookup (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lk_req_valid  (lk_req_valid),
    .lk_req_ready  (lk_req_ready_reg),
    .lk_req_addr   (lk_req_addr),
    .lk_rsp_valid  (lk_rsp_valid),
    .lk_rsp_hit    (lk_rsp_hit),
    .lk_rsp_data   (lk_rsp_data),
    .lk_rsp_mask   (lk_rsp_mask),
    .match_valid   (match_valid),
    .match_addr    (match_addr),
    .match_load    (match_load),
    .wr_addr       (wr_addr),
    .bank_req      (lk_req),
    .bank_addr     (lk_addr),
    .bank_grant    (lk_grant),
    .ret_valid     (lookup_ret_valid),
    .ret_hit       (lookup_ret_hit),
    .ret_data      (lookup_ret_data),
    .ret_mask      (lookup_ret_mask),
    .ev_lookup     (ev_lookup),
    .ev_lookup_hit (ev_lookup_hit)
  );

  // DRAIN
  logic dr_valid_reg;
  logic ev_drained;
  logic hold_request;
  logic drain_held;

  pb_drain #(
    .EPOCHS (EPOCHS)
  ) u_drain (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .dr_valid       (dr_valid_reg),
    .dr_ready       (dr_ready),
    .dr_addr        (dr_addr),
    .dr_data        (dr_data),
    .dr_mask        (dr_mask),
    .dr_epoch       (dr_epoch),
    .head           (head),
    .tail           (tail),
    .retire         (retire),
    .write_inflight (write_inflight),
    .row_nonempty   (row_any),
    .pick_slot      (pick_slot),
    .cand_valid     (cand_valid),
    .cand_line      (cand_line),
    .bank_req       (dr_req),
    .bank_aged      (dr_aged),
    .bank_slot      (dr_slot),
    .bank_line      (dr_line),
    .bank_grant     (dr_grant),
    .write_req      (wr_req),
    .write_busy     (write_busy),
    .lookup_req     (lk_req),
    .ret_valid      (drain_ret_valid),
    .ret_tag        (drain_ret_tag),
    .ret_data       (drain_ret_data),
    .ret_mask       (drain_ret_mask),
    .free_valid     (free_valid),
    .free_line      (free_line),
    .sent_valid     (sent_valid),
    .sent_slot      (sent_slot),
    .lines_pending  (lines_pending),
    .hold_request   (hold_request),
    .drain_held     (drain_held),
    .ev_drained     (ev_drained)
  );

  // HANDSHAKE OUTPUTS
  // The synchronized reset drops these at once, so no transfer completes in
  // the cycle a reset starts.
  assign wr_ready = wr_ready_reg & core_rst_n;
  assign lk_req_ready = lk_req_ready_reg & core_rst_n;
  assign dr_valid = dr_valid_reg & core_rst_n;

  // APB AND REGISTERS
  logic        acc_valid;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic        acc_error;

  pb_apb u_apb (
    .pclk        (pclk),
    .prst_n      (apb_rst_n),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .acc_valid   (acc_valid),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_rdata   (acc_rdata),
    .acc_error   (acc_error)
  );

  pb_regs #(
    .EPOCHS (EPOCHS)
  ) u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .acc_valid       (acc_valid),
    .acc_write       (acc_write),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_rdata       (acc_rdata),
    .acc_error       (acc_error),
    .flush_req       (flush_req),
    .flush_pending   (flush_pending),
    .idle_cycles     (idle_cycles),
    .head            (head),
    .tail            (tail),
    .in_flight       (in_flight),
    .parked          (parked),
    .empty           (buffer_empty),
    .drain_held      (drain_held),
    .hold_request    (hold_request),
    .ev_write        (ev_write),
    .ev_lookup       (ev_lookup),
    .ev_lookup_hit   (ev_lookup_hit),
    .ev_drained      (ev_drained),
    .ev_ack          (ev_ack),
    .ev_ack_error    (ev_ack_error),
    .ev_epoch_closed (close_epoch),
    .ev_park         (ev_park)
  );

endmodule
