// Lookup port, its ordering against queued writes, bank dispatch and response register.
module pb_lookup
  import pb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // LOOKUP PORT
  input  logic                                lk_req_valid,
  output logic                                lk_req_ready,    // register, gated by the reset at the top
  input  logic [ADDR_W-1:0]                   lk_req_addr,
  output logic                                lk_rsp_valid,
  output logic                                lk_rsp_hit,
  output logic [DATA_W-1:0]                   lk_rsp_data,
  output logic [BE_W-1:0]                     lk_rsp_mask,

  // WRITES NOT YET SECURED
  input  logic [QUEUE_DEPTH-1:0]              match_valid,
  input  logic [QUEUE_DEPTH-1:0][ADDR_W-1:0]  match_addr,
  input  logic [QUEUE_DEPTH-1:0]              match_load,
  input  logic [ADDR_W-1:0]                   wr_addr,

  // BANK DISPATCH
  output logic [BANKS-1:0]                    bank_req,
  output logic [ADDR_W-1:0]                   bank_addr,
  input  logic [BANKS-1:0]                    bank_grant,

  // RETURN BUS
  input  logic                                ret_valid,
  input  logic                                ret_hit,
  input  logic [DATA_W-1:0]                   ret_data,
  input  logic [BE_W-1:0]                     ret_mask,

  output logic                                ev_lookup,
  output logic                                ev_lookup_hit
);

  localparam int SKID_DEPTH = 2;

  // REQUEST ENTRIES
  // The entry after the tail loads the port whenever lk_req_ready is high.
  // The arrival is known a cycle later from the registered valid, which is
  // still the cycle in which the lookup can be dispatched.
  logic [SKID_DEPTH-1:0][ADDR_W-1:0] entry_addr;
  logic [SKID_DEPTH-1:0]             entry_load;

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_entry
    logic              gated_clk;
    logic [ADDR_W-1:0] addr;

    pb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      addr <= lk_req_addr;
    end

    assign entry_addr[i] = addr;
  end

  // SKID STATE
  logic       port_valid;
  logic       port_ready;
  logic       arrive;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       read_index;
  logic       write_index;
  logic       head_valid;
  logic       pop;

  assign arrive = port_valid & port_ready;
  assign head_valid = (count != 2'd0) | arrive;
  assign pop = |bank_grant;
  assign count_next = count + 2'(arrive) - 2'(pop);

  assign entry_load[0] = lk_req_ready & ((write_index ^ arrive) == 1'b0);
  assign entry_load[1] = lk_req_ready & ((write_index ^ arrive) == 1'b1);

  always_ff @(posedge clk) begin
    port_valid <= lk_req_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      read_index <= 1'b0;
      write_index <= 1'b0;
      port_ready <= 1'b0;
      lk_req_ready <= 1'b1;
    end else begin
      count <= count_next;
      read_index <= read_index ^ pop;
      write_index <= write_index ^ arrive;
      port_ready <= lk_req_ready;
      lk_req_ready <= count_next + 2'(lk_req_ready) < 2'(SKID_DEPTH);
    end
  end

  // WRITE MATCH
  // A lookup waits while a write to its line, accepted in the same cycle or
  // earlier, has not secured a way. The address compare is made on the way
  // into the port, against the queue as it will stand after the edge, so the
  // dispatch cycle only masks the registered match with the queue state.
  logic [QUEUE_DEPTH-1:0]                  line_equal;
  logic                                    ports_equal;
  logic [SKID_DEPTH-1:0][QUEUE_DEPTH-1:0]  waiting;
  logic [QUEUE_DEPTH-1:0]                  head_waiting;
  logic [ADDR_W-1:0]                       head_addr;
  logic                                    write_ahead;

  assign ports_equal = lk_req_addr == wr_addr;

  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      line_equal[j] = match_load[j] ? ports_equal : (lk_req_addr == match_addr[j]);
    end
  end

  // A match is dropped once its entry is secured or empty, so a later write
  // that reuses the entry is not waited for.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      for (int e = 0; e < SKID_DEPTH; e++) begin
        waiting[e] <= entry_load[e] ? line_equal : (waiting[e] & match_valid);
      end
    end
  end

  assign head_addr = entry_addr[read_index];
  assign head_waiting = waiting[read_index];
  assign write_ahead = |(head_waiting & match_valid);

  // DISPATCH
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_req[b] = head_valid & ~write_ahead & (addr_bank(head_addr) == BANK_W'(b));
    end
  end

  assign bank_addr = head_addr;

  // RESPONSE REGISTER
  // The return bus is zero when no bank returns, so loading it once more
  // after a response clears the port.
  logic rsp_clk;

  pb_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (ret_valid | lk_rsp_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (!rst_n) begin
      lk_rsp_data <= '0;
      lk_rsp_mask <= '0;
    end else begin
      lk_rsp_data <= ret_data;
      lk_rsp_mask <= ret_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_rsp_valid <= 1'b0;
      lk_rsp_hit <= 1'b0;
    end else begin
      lk_rsp_valid <= ret_valid;
      lk_rsp_hit <= ret_hit;
    end
  end

  assign ev_lookup = arrive;
  assign ev_lookup_hit = lk_rsp_valid & lk_rsp_hit;

endmodule
