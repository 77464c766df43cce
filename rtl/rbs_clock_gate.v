// ----------------------------------------------------------------------------
// rbs_clock_gate.v  Integrated clock gate for one region
// ----------------------------------------------------------------------------

module rbs_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire scan_enable,
  output wire gated_clk
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_enable),
    .GCLK (gated_clk)
  );

endmodule
