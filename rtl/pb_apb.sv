// APB front end that passes each access to the core clock by a four-phase handshake.
module pb_apb (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,   // gated by the APB reset
  output logic        apb_pready,   // gated by the APB reset
  output logic        apb_pslverr,  // gated by the APB reset

  output logic        acc_valid,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  input  logic        acc_error
);

  // CROSSING SYNCHRONIZERS
  // The three synchronizers take no reset. Reset values would read as "request low" or "core in reset" for two
  // cycles after a reset ends, which would arm the core on a stale request or refuse the first access.
  logic request;          // pclk
  logic acknowledge;      // clk
  logic request_seen;     // clk
  logic acknowledge_seen; // pclk
  logic core_running;     // pclk, low while the core is in reset

  pb_sync #(.WIDTH(1)) u_request_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (request),
    .q    (request_seen)
  );

  pb_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  pb_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (core_running)
  );

  // PCLK ACCESS CONTROL
  logic start;
  logic active;
  logic response_error; // clk, held with acknowledge
  logic finish_error;
  logic finish_done;
  logic response_ready;
  logic response_slverr;
  logic [31:0] response_rdata;

  assign start = apb_psel & !apb_penable & !active;
  assign finish_error = (start | active) & !core_running;
  assign finish_done = active & core_running & request & acknowledge_seen;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      active <= 1'b0;
      request <= 1'b0;
      response_ready <= 1'b0;
      response_slverr <= 1'b0;
    end else begin
      response_ready <= finish_error | finish_done;
      response_slverr <= finish_error | (finish_done & response_error);

      if (finish_error || finish_done) begin
        active <= 1'b0;
        request <= 1'b0;
      end else if (start) begin
        active <= 1'b1;
        request <= !acknowledge_seen;
      end else if (active && !request && !acknowledge_seen) begin
        request <= 1'b1;
      end
    end
  end

  // PCLK HELD REQUEST
  logic [11:0] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;

  always_ff @(posedge pclk) begin
    if (start) begin
      held_addr <= apb_paddr;
      held_write <= apb_pwrite;
      held_wdata <= apb_pwdata;
    end
  end

  // PCLK RESPONSE
  logic [31:0] response_data; // clk, held with acknowledge

  // The response register takes no reset, because a reset value could pass for read data. It holds read data only in
  // the cycle of a good read response and zero in every other cycle. A core reset during the access sets pslverr.
  logic read_done;

  assign read_done = finish_done & !response_error & !held_write;

  always_ff @(posedge pclk) begin
    response_rdata <= read_done ? response_data : 32'd0;
  end

  // RESPONSE PORTS
  // The synchronized reset reaches the response registers one edge after it asserts, so the ports are gated by it
  // as well. No access then completes while the APB logic is in reset.
  assign apb_pready = response_ready & prst_n;
  assign apb_pslverr = response_slverr & prst_n;
  assign apb_prdata = response_rdata & {32{prst_n}};

  // CORE HANDSHAKE
  logic armed;
  logic launch;

  // After a core reset the request line is trusted only once it has been seen low, so a request raised before the
  // reset is never executed.
  assign launch = armed & request_seen & !acknowledge & !acc_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      acc_valid <= launch;
      if (acc_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // CORE ACCESS CAPTURE
  always_ff @(posedge clk) begin
    if (launch) begin
      acc_addr <= held_addr;
      acc_write <= held_write;
      acc_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      response_data <= acc_rdata;
      response_error <= acc_error;
    end
  end

endmodule
