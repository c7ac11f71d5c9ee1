// Configuration, status and event counters on the core clock.
module pb_regs
  import pb_pkg::*;
#(
  parameter int EPOCHS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [11:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  output logic        acc_error,

  output logic        flush_req,
  input  logic        flush_pending,
  output logic [15:0] idle_cycles,

  input  logic [EPOCH_W-1:0] head,
  input  logic [EPOCH_W-1:0] tail,
  input  logic [4:0]  in_flight,
  input  logic        parked,
  input  logic        empty,
  input  logic        drain_held,
  output logic        hold_request,

  input  logic        ev_write,
  input  logic        ev_lookup,
  input  logic        ev_lookup_hit,
  input  logic        ev_drained,
  input  logic        ev_ack,
  input  logic        ev_ack_error,
  input  logic        ev_epoch_closed,
  input  logic        ev_park
);

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_IDLE_CYCLES = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_EPOCHS = 12'h010;
  localparam logic [11:0] ADDR_COUNTER_BASE = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h5342_5042;
  localparam logic [15:0] IDLE_CYCLES_RESET = 16'd1024;
  localparam int COUNTERS = 8;

  // DECODE
  logic       hit_id;
  logic       hit_control;
  logic       hit_idle_cycles;
  logic       hit_status;
  logic       hit_epochs;
  logic       hit_counter;
  logic [2:0] counter_index;
  logic       mapped;
  logic       read_only;

  assign hit_id = acc_addr == ADDR_ID;
  assign hit_control = acc_addr == ADDR_CONTROL;
  assign hit_idle_cycles = acc_addr == ADDR_IDLE_CYCLES;
  assign hit_status = acc_addr == ADDR_STATUS;
  assign hit_epochs = acc_addr == ADDR_EPOCHS;
  assign hit_counter = acc_addr[11:5] == ADDR_COUNTER_BASE[11:5] && acc_addr[1:0] == 2'b00;
  assign counter_index = acc_addr[4:2];

  assign mapped = hit_id | hit_control | hit_idle_cycles | hit_status | hit_epochs | hit_counter;
  assign read_only = hit_id | hit_status | hit_epochs;

  assign acc_error = acc_valid & (!mapped | (acc_write & read_only));

  // CONTROL AND IDLE TIMER
  logic write_accepted;

  assign write_accepted = acc_valid & acc_write & !acc_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_req <= 1'b0;
      idle_cycles <= IDLE_CYCLES_RESET;
    end else begin
      flush_req <= write_accepted & hit_control & acc_wdata[0];
      if (write_accepted && hit_idle_cycles) begin
        idle_cycles <= acc_wdata[15:0];
      end
    end
  end

  // ACKNOWLEDGMENT ERROR FLAG
  logic ack_error;

  // A rejection in the cycle of a clearing write keeps the flag set, so that no rejection goes unseen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_error <= 1'b0;
    end else if (ev_ack_error) begin
      ack_error <= 1'b1;
    end else if (write_accepted && hit_control && acc_wdata[1]) begin
      ack_error <= 1'b0;
    end
  end

  // DRAIN HOLD ENABLE
  logic hold_on_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_on_error <= 1'b0;
    end else if (write_accepted && hit_control) begin
      hold_on_error <= acc_wdata[2];
    end
  end

  assign hold_request = hold_on_error & ack_error;

  // EVENT COUNTERS
  logic [COUNTERS-1:0]       events;
  logic [COUNTERS-1:0][31:0] counters;

  assign events = {ev_park, ev_epoch_closed, ev_ack_error, ev_ack, ev_drained, ev_lookup_hit, ev_lookup, ev_write};

  // A write clears its counter, and an event in that same cycle still counts as one.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic clear;

    assign clear = write_accepted & hit_counter & (counter_index == 3'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counters[i] <= '0;
      end else if (clear || events[i]) begin
        counters[i] <= (clear ? 32'd0 : counters[i]) + 32'(events[i]);
      end
    end
  end

  // READ MUX
  logic [31:0] status;

  assign status = {15'd0, drain_held, empty, parked, flush_pending, in_flight, tail, head};

  always_comb begin
    acc_rdata = '0;
    if (acc_valid) begin
      if (hit_id) begin
        acc_rdata = ID_VALUE;
      end
      if (hit_control) begin
        acc_rdata = {29'd0, hold_on_error, ack_error, flush_pending};
      end
      if (hit_idle_cycles) begin
        acc_rdata = {16'd0, idle_cycles};
      end
      if (hit_status) begin
        acc_rdata = status;
      end
      if (hit_epochs) begin
        acc_rdata = 32'(EPOCHS);
      end
      if (hit_counter) begin
        acc_rdata = counters[counter_index];
      end
    end
  end

endmodule
