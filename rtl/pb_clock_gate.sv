// Integrated clock gate built from the kit's ICG cell.
module pb_clock_gate (
  input  logic clk,
  input  logic enable,      // already includes reset
  input  logic test_enable, // scan_en
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .ENA (enable),
    .SE  (test_enable),
    .CLK (clk),
    .GCLK(gated_clk)
  );

endmodule
