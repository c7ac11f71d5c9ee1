// Scan shift of a random pattern through every chain of the netlist in shift mode.
`timescale 1ns/1ps
module scan_shift_tb;

  import scan_chains::*;

  parameter real PERIOD_NS = 10.0;

  // CLOCKS
  // Both clocks shift at 10 ns, in phase. No chain mixes clocks, so their relative phase does not matter.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = !clk;
  always #(PERIOD_NS / 2.0) pclk = !pclk;

  // DESIGN
  logic [63:0] scan_in = '0;
  wire  [63:0] scan_out;

  sheathbill_pb dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .wr_valid    (1'b0),
    .wr_ready    (),
    .wr_addr     (46'd0),
    .wr_data     (512'd0),
    .wr_be       (64'd0),
    .wr_barrier  (1'b0),
    .lk_req_valid(1'b0),
    .lk_req_ready(),
    .lk_req_addr (46'd0),
    .lk_rsp_valid(),
    .lk_rsp_hit  (),
    .lk_rsp_data (),
    .lk_rsp_mask (),
    .dr_valid    (),
    .dr_ready    (1'b0),
    .dr_addr     (),
    .dr_data     (),
    .dr_mask     (),
    .dr_epoch    (),
    .ack_valid   (1'b0),
    .ack_epoch   (4'd0),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr ()
  );

  // SHIFT AND COMPARE
  // A bit driven at the falling edge of cycle n leaves a chain of length L at the falling edge of cycle n + L,
  // inverted where the chain inverts. Until then the output is unknown and is not compared.
  bit sent [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failed_chains = 0;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERTS[chain])) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
        sent[chain][cycle] = 1'($urandom_range(0, 1));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // REPORT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("SCAN chain %0d: %0d flops, %s, %0d bits compared, 0 mismatches", chain, LENGTH[chain],
                 INVERTS[chain] ? "inverting" : "not inverting", compared[chain]);
      end else begin
        failed_chains++;
        $display("SCAN chain %0d: %0d flops, %s, %0d bits compared, %0d mismatched from cycle %0d", chain,
                 LENGTH[chain], INVERTS[chain] ? "inverting" : "not inverting", compared[chain],
                 mismatches[chain], first_mismatch[chain]);
      end
    end
    if (failed_chains == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $display("SCAN FAIL %0d of %0d chains", failed_chains, CHAINS);
    $finish;
  end

endmodule
