// ----------------------------------------------------------------------------
// rbs_reset_sync.v  Two-flop reset synchronizer
// ----------------------------------------------------------------------------

module rbs_reset_sync (
  input  wire clk,
  input  wire scan_mode,
  input  wire reset_n_async,
  output wire reset
);

  reg first_stage;
  reg second_stage;

  // Raw reset sampled at D, since the scan flops have no asynchronous reset
  always @(posedge clk) begin
    first_stage  <= reset_n_async;
    second_stage <= first_stage;
  end

  // Released in scan mode, so that shift and capture reach every register
  assign reset = ~second_stage & ~scan_mode;

endmodule
