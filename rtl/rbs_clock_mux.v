// ----------------------------------------------------------------------------
// rbs_clock_mux.v  Root clock mux, functional or scan clock
// ----------------------------------------------------------------------------

module rbs_clock_mux (
  input  wire clk,
  input  wire scan_clk,
  input  wire scan_mode,
  output wire clk_out
);

  wire scan_mode_n;

  INVx1_ASAP7_75t_L u_select_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  // One AO22 on the clock path, so the root adds a single cell delay
  AO22x1_ASAP7_75t_L u_mux (
    .A1 (clk),
    .A2 (scan_mode_n),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
