// ----------------------------------------------------------------------------
// scan_shift_clock_bypass.v  Faulty netlist: one scan flop on clk_core
// ----------------------------------------------------------------------------

// Eight chains of two flops each. The second flop of chain 5 is clocked by
// clk_core instead of the scan root, so its chain traces but cannot shift.
module ananke_rbs (clk_core,
    clk_mc,
    scan_clk,
    rst_core_n,
    rst_mc_n,
    scan_mode,
    scan_en,
    scan_in,
    scan_out,
    irq_error,
    req_valid,
    req_ready,
    req_data,
    ret_valid,
    ret_ready,
    ret_data,
    ret_streams,
    ret_slot,
    ret_tile,
    ret_beat,
    ret_last,
    ret_error,
    axi_rvalid,
    axi_rready,
    axi_rdata,
    axi_rresp,
    axi_rlast,
    axi_arvalid,
    axi_arready,
    axi_araddr,
    axi_arlen,
    axi_arsize,
    axi_arburst);
 input clk_core;
 input clk_mc;
 input scan_clk;
 input rst_core_n;
 input rst_mc_n;
 input scan_mode;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;
 output irq_error;
 input req_valid;
 output req_ready;
 input [63:0] req_data;
 output ret_valid;
 input ret_ready;
 output [255:0] ret_data;
 output [7:0] ret_streams;
 output [9:0] ret_slot;
 output [7:0] ret_tile;
 output [8:0] ret_beat;
 output ret_last;
 output ret_error;
 input axi_rvalid;
 output axi_rready;
 input [255:0] axi_rdata;
 input [1:0] axi_rresp;
 input axi_rlast;
 output axi_arvalid;
 input axi_arready;
 output [31:0] axi_araddr;
 output [7:0] axi_arlen;
 output [2:0] axi_arsize;
 output [1:0] axi_arburst;
 wire chain0_middle;
 wire chain0_last;
 wire chain1_middle;
 wire chain1_last;
 wire chain2_middle;
 wire chain2_last;
 wire chain3_middle;
 wire chain3_last;
 wire chain4_middle;
 wire chain4_last;
 wire chain5_middle;
 wire chain5_last;
 wire chain6_middle;
 wire chain6_last;
 wire chain7_middle;
 wire chain7_last;
 wire scan_root;

 BUFx2_ASAP7_75t_R u_scan_root (.A(scan_clk),
    .Y(scan_root));
 SDFHx1_ASAP7_75t_R \chain0.first  (.CLK(scan_root),
    .D(scan_en),
    .QN(chain0_middle),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \chain0.second  (.CLK(scan_root),
    .D(scan_en),
    .QN(chain0_last),
    .SE(scan_en),
    .SI(chain0_middle));
 BUFx2_ASAP7_75t_R u_out0 (.A(chain0_last),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \chain1.first  (.CLK(scan_root),
    .D(scan_en),
    .QN(chain1_middle),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \chain1.second  (.CLK(scan_root),
    .D(scan_en),
    .QN(chain1_last),
    .SE(scan_en),
    .SI(chain1_middle));
 BUFx2_ASAP7_75t_R u_out1 (.A(chain1_last),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R \chain2.first  (.CLK(scan_root),
    .D(scan_en),
    .QN(chain2_middle),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \chain2.second  (.CLK(scan_root),
    .D(scan_en),
    .QN(chain2_last),
    .SE(scan_en),
    .SI(chain2_middle));
 BUFx2_ASAP7_75t_R u_out2 (.A(chain2_last),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R \chain3.first  (.CLK(scan_root),
    .D(scan_en),
    .QN(chain3_middle),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \chain3.second  (.CLK(scan_root),
    .D(scan_en),
    .QN(chain3_last),
    .SE(scan_en),
    .SI(chain3_middle));
 BUFx2_ASAP7_75t_R u_out3 (.A(chain3_last),
    .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_R \chain4.first  (.CLK(scan_root),
    .D(scan_en),
    .QN(chain4_middle),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R \chain4.second  (.CLK(scan_root),
    .D(scan_en),
    .QN(chain4_last),
    .SE(scan_en),
    .SI(chain4_middle));
 BUFx2_ASAP7_75t_R u_out4 (.A(chain4_last),
    .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_R \chain5.first  (.CLK(scan_root),
    .D(scan_en),
    .QN(chain5_middle),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R \chain5.second  (.CLK(clk_core),
    .D(scan_en),
    .QN(chain5_last),
    .SE(scan_en),
    .SI(chain5_middle));
 BUFx2_ASAP7_75t_R u_out5 (.A(chain5_last),
    .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_R \chain6.first  (.CLK(scan_root),
    .D(scan_en),
    .QN(chain6_middle),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R \chain6.second  (.CLK(scan_root),
    .D(scan_en),
    .QN(chain6_last),
    .SE(scan_en),
    .SI(chain6_middle));
 BUFx2_ASAP7_75t_R u_out6 (.A(chain6_last),
    .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_R \chain7.first  (.CLK(scan_root),
    .D(scan_en),
    .QN(chain7_middle),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R \chain7.second  (.CLK(scan_root),
    .D(scan_en),
    .QN(chain7_last),
    .SE(scan_en),
    .SI(chain7_middle));
 BUFx2_ASAP7_75t_R u_out7 (.A(chain7_last),
    .Y(scan_out[7]));
endmodule
