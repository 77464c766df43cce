// ----------------------------------------------------------------------------
// ananke_rbs.v  Read burst scheduler, top level
// ----------------------------------------------------------------------------

module ananke_rbs #(
  parameter WINDOW_DEPTH = 48
) (
  input  wire         clk_core,
  input  wire         clk_mc,
  input  wire         scan_clk,
  input  wire         rst_core_n,
  input  wire         rst_mc_n,
  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,
  output wire         irq_error,

  input  wire         req_valid,
  output wire         req_ready,
  input  wire [63:0]  req_data,

  output wire         ret_valid,
  input  wire         ret_ready,
  output wire [255:0] ret_data,
  output wire [7:0]   ret_streams,
  output wire [9:0]   ret_slot,
  output wire [7:0]   ret_tile,
  output wire [8:0]   ret_beat,
  output wire         ret_last,
  output wire         ret_error,

  input  wire         axi_rvalid,
  output wire         axi_rready,
  input  wire [255:0] axi_rdata,
  input  wire [1:0]   axi_rresp,
  input  wire         axi_rlast,

  output wire         axi_arvalid,
  input  wire         axi_arready,
  output wire [31:0]  axi_araddr,
  output wire [7:0]   axi_arlen,
  output wire [2:0]   axi_arsize,
  output wire [1:0]   axi_arburst
);

  // ==========================================================================
  // Nets
  // ==========================================================================

  wire clk_mc_root;
  wire clk_intake;
  wire clk_size;
  wire clk_window;
  wire clk_return;
  wire clk_axi;

  wire core_rst;
  wire core_mc_rst;
  wire mc_rst;
  wire mc_core_rst;
  wire wake_q;

  wire intake_busy;
  wire queue_busy;
  wire footprint_busy;
  wire size_table_busy;
  wire window_busy;
  wire issue_busy;
  wire return_busy;
  wire axi_busy;

  wire intake_awake;
  wire size_table_awake;
  wire window_awake;
  wire return_awake;

  wire        fq_valid;
  wire        fq_ready;
  wire [2:0]  fq_stream;
  wire [35:0] fq_data;

  wire        qf_valid;
  wire        qf_ready;
  wire [2:0]  qf_stream;
  wire [35:0] qf_data;

  wire        ft_valid;
  wire        ft_ready;
  wire [2:0]  ft_stream;
  wire [1:0]  ft_ref;
  wire [9:0]  ft_slot;
  wire [7:0]  ft_tile;

  wire        sz_valid;
  wire        sz_ready;
  wire [2:0]  sz_stream;
  wire [1:0]  sz_ref;
  wire [3:0]  sz_y;
  wire [1:0]  sz_xg;
  wire [31:0] sz_codes;
  wire        sz_pending;

  wire        st_valid;
  wire        st_ready;
  wire [2:0]  st_stream;
  wire [9:0]  st_slot;
  wire [7:0]  st_tile;
  wire [7:0]  st_size;

  wire        iss_valid;
  wire [7:0]  iss_mask;
  wire [9:0]  iss_slot;
  wire [7:0]  iss_tile;
  wire [7:0]  iss_burst;
  wire        iss_last;
  wire        iss_room;
  wire        pick_valid;

  wire        rec_valid;
  wire        rec_ready;
  wire [7:0]  rec_mask;
  wire [9:0]  rec_slot;
  wire [7:0]  rec_tile;
  wire [7:0]  rec_burst;
  wire        rec_last;
  wire [5:0]  pop_count;

  wire [207:0] ar_words;
  wire [3:0]   ar_wptr_gray;
  wire [3:0]   ar_rptr_gray;
  wire         ar_wake;

  wire         fifo_wen;
  wire [5:0]   fifo_waddr;
  wire [255:0] fifo_wdata;
  wire         fifo_ren;
  wire [5:0]   fifo_raddr;
  wire [255:0] fifo_rdata;
  wire [6:0]   r_wptr_gray;
  wire [63:0]  r_err;

  // Chains are stitched in layout
  assign scan_out = 8'd0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  rbs_clocking u_clocking (
    .clk_core         (clk_core),
    .clk_mc           (clk_mc),
    .scan_clk         (scan_clk),
    .rst_core_n       (rst_core_n),
    .rst_mc_n         (rst_mc_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .clk_mc_root      (clk_mc_root),
    .clk_intake       (clk_intake),
    .clk_size         (clk_size),
    .clk_window       (clk_window),
    .clk_return       (clk_return),
    .clk_axi          (clk_axi),
    .core_rst         (core_rst),
    .core_mc_rst      (core_mc_rst),
    .mc_rst           (mc_rst),
    .mc_core_rst      (mc_core_rst),
    .req_valid        (req_valid),
    .wake_q           (wake_q),
    .intake_busy      (intake_busy),
    .queue_busy       (queue_busy),
    .footprint_busy   (footprint_busy),
    .size_table_busy  (size_table_busy),
    .window_busy      (window_busy),
    .issue_busy       (issue_busy),
    .return_busy      (return_busy),
    .axi_busy         (axi_busy),
    .qf_valid         (qf_valid),
    .ft_valid         (ft_valid),
    .sz_valid         (sz_valid),
    .sz_pending       (sz_pending),
    .st_valid         (st_valid),
    .pick_valid       (pick_valid),
    .rec_valid        (rec_valid),
    .ar_wake          (ar_wake),
    .intake_awake     (intake_awake),
    .size_table_awake (size_table_awake),
    .window_awake     (window_awake),
    .return_awake     (return_awake)
  );

  // ==========================================================================
  // Intake region
  // ==========================================================================

  rbs_intake u_intake (
    .clk        (clk_intake),
    .rst        (core_rst),
    .awake      (intake_awake),
    .busy       (intake_busy),
    .wake_q     (wake_q),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .irq_error  (irq_error),
    .fq_valid   (fq_valid),
    .fq_ready   (fq_ready),
    .fq_stream  (fq_stream),
    .fq_data    (fq_data),
    .sz_valid   (sz_valid),
    .sz_ready   (sz_ready),
    .sz_stream  (sz_stream),
    .sz_ref     (sz_ref),
    .sz_y       (sz_y),
    .sz_xg      (sz_xg),
    .sz_codes   (sz_codes),
    .sz_pending (sz_pending)
  );

  rbs_queue u_queue (
    .clk       (clk_intake),
    .rst       (core_rst),
    .busy      (queue_busy),
    .fq_valid  (fq_valid),
    .fq_ready  (fq_ready),
    .fq_stream (fq_stream),
    .fq_data   (fq_data),
    .qf_valid  (qf_valid),
    .qf_ready  (qf_ready),
    .qf_stream (qf_stream),
    .qf_data   (qf_data)
  );

  rbs_footprint u_footprint (
    .clk       (clk_intake),
    .rst       (core_rst),
    .busy      (footprint_busy),
    .qf_valid  (qf_valid),
    .qf_ready  (qf_ready),
    .qf_stream (qf_stream),
    .qf_data   (qf_data),
    .ft_valid  (ft_valid),
    .ft_ready  (ft_ready),
    .ft_stream (ft_stream),
    .ft_ref    (ft_ref),
    .ft_slot   (ft_slot),
    .ft_tile   (ft_tile)
  );

  // ==========================================================================
  // Size table region
  // ==========================================================================

  rbs_size_table u_size_table (
    .clk        (clk_size),
    .rst        (core_rst),
    .awake      (size_table_awake),
    .busy       (size_table_busy),
    .ft_valid   (ft_valid),
    .ft_ready   (ft_ready),
    .ft_stream  (ft_stream),
    .ft_ref     (ft_ref),
    .ft_slot    (ft_slot),
    .ft_tile    (ft_tile),
    .sz_valid   (sz_valid),
    .sz_ready   (sz_ready),
    .sz_stream  (sz_stream),
    .sz_ref     (sz_ref),
    .sz_y       (sz_y),
    .sz_xg      (sz_xg),
    .sz_codes   (sz_codes),
    .sz_pending (sz_pending),
    .st_valid   (st_valid),
    .st_ready   (st_ready),
    .st_stream  (st_stream),
    .st_slot    (st_slot),
    .st_tile    (st_tile),
    .st_size    (st_size)
  );

  // ==========================================================================
  // Window region
  // ==========================================================================

  rbs_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk        (clk_window),
    .rst        (core_rst),
    .awake      (window_awake),
    .busy       (window_busy),
    .st_valid   (st_valid),
    .st_ready   (st_ready),
    .st_stream  (st_stream),
    .st_slot    (st_slot),
    .st_tile    (st_tile),
    .st_size    (st_size),
    .iss_valid  (iss_valid),
    .iss_mask   (iss_mask),
    .iss_slot   (iss_slot),
    .iss_tile   (iss_tile),
    .iss_burst  (iss_burst),
    .iss_last   (iss_last),
    .iss_room   (iss_room),
    .pick_valid (pick_valid)
  );

  rbs_issue u_issue (
    .clk          (clk_window),
    .core_rst     (core_rst),
    .core_mc_rst  (core_mc_rst),
    .iss_valid    (iss_valid),
    .iss_mask     (iss_mask),
    .iss_slot     (iss_slot),
    .iss_tile     (iss_tile),
    .iss_burst    (iss_burst),
    .iss_last     (iss_last),
    .iss_room     (iss_room),
    .ar_words     (ar_words),
    .ar_wptr_gray (ar_wptr_gray),
    .ar_rptr_gray (ar_rptr_gray),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_mask     (rec_mask),
    .rec_slot     (rec_slot),
    .rec_tile     (rec_tile),
    .rec_burst    (rec_burst),
    .rec_last     (rec_last),
    .pop_count    (pop_count),
    .busy         (issue_busy)
  );

  // ==========================================================================
  // AXI region
  // ==========================================================================

  rbs_axi u_axi (
    .clk          (clk_axi),
    .clk_ungated  (clk_mc_root),
    .mc_rst       (mc_rst),
    .mc_core_rst  (mc_core_rst),
    .ar_words     (ar_words),
    .ar_wptr_gray (ar_wptr_gray),
    .ar_rptr_gray (ar_rptr_gray),
    .ar_wake      (ar_wake),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .fifo_wen     (fifo_wen),
    .fifo_waddr   (fifo_waddr),
    .fifo_wdata   (fifo_wdata),
    .r_wptr_gray  (r_wptr_gray),
    .r_err        (r_err),
    .busy         (axi_busy)
  );

  // ==========================================================================
  // Read-data FIFO
  // ==========================================================================

  genvar slice;

  // RAM k holds bits 64k+63 to 64k of every beat
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_fifo_ram
      rbs_fifo_ram u_fifo_ram (
        .write_clk     (clk_axi),
        .write_enable  (fifo_wen),
        .write_address (fifo_waddr),
        .write_data    (fifo_wdata[64*slice +: 64]),
        .read_clk      (clk_return),
        .read_enable   (fifo_ren),
        .read_address  (fifo_raddr),
        .read_data     (fifo_rdata[64*slice +: 64])
      );
    end
  endgenerate

  // ==========================================================================
  // Return region
  // ==========================================================================

  rbs_return u_return (
    .clk         (clk_return),
    .core_rst    (core_rst),
    .core_mc_rst (core_mc_rst),
    .awake       (return_awake),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_mask    (rec_mask),
    .rec_slot    (rec_slot),
    .rec_tile    (rec_tile),
    .rec_burst   (rec_burst),
    .rec_last    (rec_last),
    .pop_count   (pop_count),
    .r_wptr_gray (r_wptr_gray),
    .r_err       (r_err),
    .fifo_ren    (fifo_ren),
    .fifo_raddr  (fifo_raddr),
    .fifo_rdata  (fifo_rdata),
    .ret_valid   (ret_valid),
    .ret_ready   (ret_ready),
    .ret_data    (ret_data),
    .ret_streams (ret_streams),
    .ret_slot    (ret_slot),
    .ret_tile    (ret_tile),
    .ret_beat    (ret_beat),
    .ret_last    (ret_last),
    .ret_error   (ret_error),
    .busy        (return_busy)
  );

endmodule
