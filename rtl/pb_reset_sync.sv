// Reset synchronizer that delays both assertion and release by two clk edges.
module pb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic stable;

  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    stable <= meta;
  end

  // SCAN BYPASS
  assign rst_out_n = test_mode ? rst_in_n : stable;

endmodule
