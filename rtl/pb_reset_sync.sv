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
  // test_mode passes the port reset around the two stages. The selection is one kit cell that synthesis keeps, so
  // that with test_mode held at 0 the port reset reaches nothing but the first stage. Left to synthesis, the
  // multiplexer became a hazard-free AO222 with the consensus term rst_in_n & stable, which no constant on
  // test_mode cuts, and the port reset then reached the logic behind the synchronizer in functional mode.
  logic functional_mode;

  (* keep *) INVx1_ASAP7_75t_L u_mode (
    .A(test_mode),
    .Y(functional_mode)
  );

  (* keep *) AO22x1_ASAP7_75t_L u_bypass (
    .A1(test_mode),
    .A2(rst_in_n),
    .B1(functional_mode),
    .B2(stable),
    .Y (rst_out_n)
  );

endmodule
