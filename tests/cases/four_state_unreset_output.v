// ----------------------------------------------------------------------------
// four_state_unreset_output.v  Faulty top: ret_last has no reset
// ----------------------------------------------------------------------------

module ananke_rbs (
  input  wire         clk_core,
  input  wire         clk_mc,
  input  wire         scan_clk,
  input  wire         rst_core_n,
  input  wire         rst_mc_n,
  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,
  output reg          irq_error,
  input  wire         req_valid,
  output reg          req_ready,
  input  wire [63:0]  req_data,
  output reg          ret_valid,
  input  wire         ret_ready,
  output reg  [255:0] ret_data,
  output reg  [7:0]   ret_streams,
  output reg  [9:0]   ret_slot,
  output reg  [7:0]   ret_tile,
  output reg  [8:0]   ret_beat,
  output reg          ret_last,
  output reg          ret_error,
  input  wire         axi_rvalid,
  output reg          axi_rready,
  input  wire [255:0] axi_rdata,
  input  wire [1:0]   axi_rresp,
  input  wire         axi_rlast,
  output reg          axi_arvalid,
  input  wire         axi_arready,
  output reg  [31:0]  axi_araddr,
  output wire [7:0]   axi_arlen,
  output wire [2:0]   axi_arsize,
  output wire [1:0]   axi_arburst
);

  assign scan_out    = 8'd0;
  assign axi_arlen   = 8'd1;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'b01;

  reg [1:0] core_sync;
  reg [1:0] mc_sync;

  always @(posedge clk_core)
    core_sync <= {core_sync[0], rst_core_n};

  always @(posedge clk_mc)
    mc_sync <= {mc_sync[0], rst_mc_n};

  // ret_last is the fault: it holds its unknown start value
  always @(posedge clk_core)
    if (!core_sync[1]) begin
      irq_error   <= 1'b0;
      req_ready   <= 1'b0;
      ret_valid   <= 1'b0;
      ret_data    <= 256'd0;
      ret_streams <= 8'd0;
      ret_slot    <= 10'd0;
      ret_tile    <= 8'd0;
      ret_beat    <= 9'd0;
      ret_error   <= 1'b0;
    end else begin
      req_ready <= 1'b1;
    end

  always @(posedge clk_core)
    if (ret_valid && ret_ready)
      ret_last <= 1'b0;

  always @(posedge clk_mc)
    if (!mc_sync[1]) begin
      axi_rready  <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_araddr  <= 32'd0;
    end else begin
      axi_rready <= 1'b1;
    end

endmodule
