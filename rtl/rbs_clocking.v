// ----------------------------------------------------------------------------
// rbs_clocking.v  Clock roots, region gates, enables and resets
// ----------------------------------------------------------------------------

module rbs_clocking (
  input  wire clk_core,
  input  wire clk_mc,
  input  wire scan_clk,
  input  wire rst_core_n,
  input  wire rst_mc_n,
  input  wire scan_mode,
  input  wire scan_en,

  output wire clk_mc_root,
  output wire clk_intake,
  output wire clk_size,
  output wire clk_window,
  output wire clk_return,
  output wire clk_axi,

  output wire core_rst,
  output wire core_mc_rst,
  output wire mc_rst,
  output wire mc_core_rst,

  input  wire req_valid,
  output reg  wake_q,

  input  wire intake_busy,
  input  wire queue_busy,
  input  wire footprint_busy,
  input  wire size_table_busy,
  input  wire window_busy,
  input  wire issue_busy,
  input  wire return_busy,
  input  wire axi_busy,

  input  wire qf_valid,
  input  wire ft_valid,
  input  wire sz_valid,
  input  wire sz_pending,
  input  wire st_valid,
  input  wire pick_valid,
  input  wire rec_valid,
  input  wire ar_wake,

  output wire intake_awake,
  output wire size_table_awake,
  output wire window_awake,
  output wire return_awake
);

  // ==========================================================================
  // Roots
  // ==========================================================================

  wire clk_core_root;

  rbs_clock_mux u_core_root (
    .clk       (clk_core),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_core_root)
  );

  rbs_clock_mux u_mc_root (
    .clk       (clk_mc),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_mc_root)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  rbs_reset_sync u_core_rst_sync (
    .clk           (clk_core_root),
    .scan_mode     (scan_mode),
    .reset_n_async (rst_core_n),
    .reset         (core_rst)
  );

  rbs_reset_sync u_core_mc_rst_sync (
    .clk           (clk_core_root),
    .scan_mode     (scan_mode),
    .reset_n_async (rst_mc_n),
    .reset         (core_mc_rst)
  );

  rbs_reset_sync u_mc_rst_sync (
    .clk           (clk_mc_root),
    .scan_mode     (scan_mode),
    .reset_n_async (rst_mc_n),
    .reset         (mc_rst)
  );

  rbs_reset_sync u_mc_core_rst_sync (
    .clk           (clk_mc_root),
    .scan_mode     (scan_mode),
    .reset_n_async (rst_core_n),
    .reset         (mc_core_rst)
  );

  // ==========================================================================
  // Wake register
  // ==========================================================================

  always @(posedge clk_core_root) begin
    wake_q <= req_valid;
  end

  // ==========================================================================
  // Enable registers
  // ==========================================================================

  reg  intake_enable;
  reg  size_table_enable;
  reg  window_enable;
  reg  return_enable;
  reg  axi_enable;

  wire core_hold = core_rst | core_mc_rst;
  wire mc_hold   = mc_rst | mc_core_rst;

  wire intake_region_busy = intake_busy | queue_busy | footprint_busy;
  wire window_region_busy = window_busy | issue_busy;

  // A reset holds the enable at one, which is also its reset value. The
  // size table and the window also wake on the stage ahead of their input,
  // because a gate opens two edges after its cause and a tile from idle
  // would otherwise reach the window one cycle past the latency bound.
  always @(posedge clk_core_root) begin
    intake_enable     <= intake_region_busy | wake_q | req_valid | core_hold;
    size_table_enable <= size_table_busy | qf_valid | ft_valid | sz_valid | sz_pending | core_hold;
    window_enable     <= window_region_busy | ft_valid | size_table_busy | st_valid | core_hold;
    return_enable     <= return_busy | pick_valid | rec_valid | core_hold;
  end

  always @(posedge clk_mc_root) begin
    axi_enable <= axi_busy | ar_wake | mc_hold;
  end

  assign intake_awake     = intake_enable;
  assign size_table_awake = size_table_enable;
  assign window_awake     = window_enable;
  assign return_awake     = return_enable;

  // ==========================================================================
  // Region gates
  // ==========================================================================

  rbs_clock_gate u_intake_gate (
    .clk         (clk_core_root),
    .enable      (intake_enable),
    .scan_enable (scan_en),
    .gated_clk   (clk_intake)
  );

  rbs_clock_gate u_size_table_gate (
    .clk         (clk_core_root),
    .enable      (size_table_enable),
    .scan_enable (scan_en),
    .gated_clk   (clk_size)
  );

  rbs_clock_gate u_window_gate (
    .clk         (clk_core_root),
    .enable      (window_enable),
    .scan_enable (scan_en),
    .gated_clk   (clk_window)
  );

  rbs_clock_gate u_return_gate (
    .clk         (clk_core_root),
    .enable      (return_enable),
    .scan_enable (scan_en),
    .gated_clk   (clk_return)
  );

  rbs_clock_gate u_axi_gate (
    .clk         (clk_mc_root),
    .enable      (axi_enable),
    .scan_enable (scan_en),
    .gated_clk   (clk_axi)
  );

  // ==========================================================================
  // Gate assertions
  // ==========================================================================

  // Also off while a raw reset is low, because registers hold no defined
  // state before the synchronized reset reaches them.
  wire check_off = scan_mode | ~rst_core_n | ~rst_mc_n;

  intake_gate_open : assert property (
    @(posedge clk_core_root) disable iff (check_off) intake_region_busy |-> intake_enable
  );

  size_table_gate_open : assert property (
    @(posedge clk_core_root) disable iff (check_off) size_table_busy |-> size_table_enable
  );

  window_gate_open : assert property (
    @(posedge clk_core_root) disable iff (check_off) window_region_busy |-> window_enable
  );

  return_gate_open : assert property (
    @(posedge clk_core_root) disable iff (check_off) return_busy |-> return_enable
  );

  axi_gate_open : assert property (
    @(posedge clk_mc_root) disable iff (check_off) axi_busy |-> axi_enable
  );

endmodule
