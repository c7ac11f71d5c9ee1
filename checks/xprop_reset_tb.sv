// Four-state reset check of the synthesized netlist from an unknown start.
`timescale 1ns/1ps
module xprop_reset_tb;

  parameter real CLK_NS = 1.0;
  parameter real PCLK_NS = 10.0;
  parameter int OBSERVE_CLK_CYCLES = 200;

  // RESET LENGTHS
  // Each reset is held for exactly its minimum of four periods of each clock.
  localparam real RESET_NS = 4.0 * CLK_NS + 4.0 * PCLK_NS;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_NS / 2.0) clk = !clk;

  initial begin
    #(PCLK_NS / 3.0);
    forever #(PCLK_NS / 2.0) pclk = !pclk;
  end

  // DESIGN
  logic [63:0]  scan_out;
  logic         wr_ready;
  logic         lk_req_ready;
  logic         lk_rsp_valid;
  logic         lk_rsp_hit;
  logic [511:0] lk_rsp_data;
  logic [63:0]  lk_rsp_mask;
  logic         dr_valid;
  logic [45:0]  dr_addr;
  logic [511:0] dr_data;
  logic [63:0]  dr_mask;
  logic [3:0]   dr_epoch;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  sheathbill_pb dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (64'd0),
    .scan_out    (scan_out),
    .wr_valid    (1'b0),
    .wr_ready    (wr_ready),
    .wr_addr     (46'd0),
    .wr_data     (512'd0),
    .wr_be       (64'd0),
    .wr_barrier  (1'b0),
    .lk_req_valid(1'b0),
    .lk_req_ready(lk_req_ready),
    .lk_req_addr (46'd0),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_hit  (lk_rsp_hit),
    .lk_rsp_data (lk_rsp_data),
    .lk_rsp_mask (lk_rsp_mask),
    .dr_valid    (dr_valid),
    .dr_ready    (1'b0),
    .dr_addr     (dr_addr),
    .dr_data     (dr_data),
    .dr_mask     (dr_mask),
    .dr_epoch    (dr_epoch),
    .ack_valid   (1'b0),
    .ack_epoch   (4'd0),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // CONTROL OUTPUTS
  localparam int CONTROLS = 7;
  localparam string NAMES [CONTROLS] = '{"wr_ready", "lk_req_ready", "lk_rsp_valid", "lk_rsp_hit", "dr_valid",
                                         "apb_pready", "apb_pslverr"};

  logic [CONTROLS-1:0] controls;
  logic [CONTROLS-1:0] reported = '0;
  int unknowns = 0;

  assign controls = {apb_pslverr, apb_pready, dr_valid, lk_rsp_hit, lk_rsp_valid, lk_req_ready, wr_ready};

  task automatic sample();
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[i])) begin
        unknowns++;
        if (!reported[i]) begin
          reported[i] = 1'b1;
          $display("XPROP UNKNOWN %s is %b at %0t ps", NAMES[i], controls[i], $realtime);
        end
      end
    end
  endtask

  // SEQUENCE
  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("XPROP released both resets at %0t ps after %.1f ns", $realtime, RESET_NS);

    for (int cycle = 0; cycle < OBSERVE_CLK_CYCLES; cycle++) begin
      @(negedge clk);
      sample();
    end

    for (int i = 0; i < CONTROLS; i++) begin
      $display("XPROP %s = %b", NAMES[i], controls[i]);
    end

    if (unknowns == 0) begin
      $display("XPROP PASS %0d control outputs known for %0d cycles after reset", CONTROLS, OBSERVE_CLK_CYCLES);
    end else begin
      $error("XPROP FAIL %0d unknown samples", unknowns);
    end
    $finish;
  end

endmodule
