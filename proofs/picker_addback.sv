// Proof that a pending allocation added back into a picker row never reaches an issue.
module picker_addback
  import pb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pclk,
  input  logic                presetn,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [63:0]         scan_in,
  input  logic                wr_valid,
  input  logic [ADDR_W-1:0]   wr_addr,
  input  logic [DATA_W-1:0]   wr_data,
  input  logic [BE_W-1:0]     wr_be,
  input  logic                wr_barrier,
  input  logic                lk_req_valid,
  input  logic [ADDR_W-1:0]   lk_req_addr,
  input  logic                dr_ready,
  input  logic                ack_valid,
  input  logic [EPOCH_W-1:0]  ack_epoch,
  input  logic [11:0]         apb_paddr,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [31:0]         apb_pwdata
);

  sheathbill_pb dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (),
    .wr_valid     (wr_valid),
    .wr_ready     (),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_be        (wr_be),
    .wr_barrier   (wr_barrier),
    .lk_req_valid (lk_req_valid),
    .lk_req_ready (),
    .lk_req_addr  (lk_req_addr),
    .lk_rsp_valid (),
    .lk_rsp_hit   (),
    .lk_rsp_data  (),
    .lk_rsp_mask  (),
    .dr_valid     (),
    .dr_ready     (dr_ready),
    .dr_addr      (),
    .dr_data      (),
    .dr_mask      (),
    .dr_epoch     (),
    .ack_valid    (ack_valid),
    .ack_epoch    (ack_epoch),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  ()
  );

  // START FROM A CORE RESET
  logic [1:0] steps = '0;

  always_ff @(posedge clk) begin
    if (steps != 2'd3) begin
      steps <= steps + 2'd1;
    end
  end

  always_comb begin
    if (steps == 2'd0) begin
      assume (!dut.core_rst_n);
    end
  end

  // PROPERTY
  // An allocation into the picked slot is pending in the next cycle, and a
  // picker that added it back would change the candidate registered then. The
  // drain must not be able to issue in the cycle after that.
  logic [BANKS-1:0] alloc_picked;
  logic [BANKS-1:0] alloc_pending;
  logic [BANKS-1:0] alloc_candidate;

  assign alloc_picked[0] = dut.g_bank[0].u_bank.u_state.alloc_valid && dut.g_bank[0].u_bank.u_state.alloc_slot == dut.g_bank[0].u_bank.u_state.pick_slot;
  assign alloc_picked[1] = dut.g_bank[1].u_bank.u_state.alloc_valid && dut.g_bank[1].u_bank.u_state.alloc_slot == dut.g_bank[1].u_bank.u_state.pick_slot;
  assign alloc_picked[2] = dut.g_bank[2].u_bank.u_state.alloc_valid && dut.g_bank[2].u_bank.u_state.alloc_slot == dut.g_bank[2].u_bank.u_state.pick_slot;
  assign alloc_picked[3] = dut.g_bank[3].u_bank.u_state.alloc_valid && dut.g_bank[3].u_bank.u_state.alloc_slot == dut.g_bank[3].u_bank.u_state.pick_slot;

  always_ff @(posedge clk) begin
    alloc_pending <= alloc_picked & {BANKS{dut.core_rst_n}};
    alloc_candidate <= alloc_pending & {BANKS{dut.core_rst_n}};
  end

  always_comb begin
    if (steps == 2'd3) begin
      assert (!(|alloc_candidate && dut.u_drain.can_issue));
    end
  end

endmodule
