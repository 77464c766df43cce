// ----------------------------------------------------------------------------
// rbs_axi.v  AXI read master, AR and R sides
// ----------------------------------------------------------------------------

module rbs_axi (
  input  wire         clk,
  input  wire         clk_ungated,
  input  wire         mc_rst,
  input  wire         mc_core_rst,

  input  wire [207:0] ar_words,
  input  wire [3:0]   ar_wptr_gray,
  output reg  [3:0]   ar_rptr_gray,
  output wire         ar_wake,

  output reg          axi_arvalid,
  input  wire         axi_arready,
  output wire [31:0]  axi_araddr,
  output wire [7:0]   axi_arlen,
  output wire [2:0]   axi_arsize,
  output wire [1:0]   axi_arburst,

  input  wire         axi_rvalid,
  output reg          axi_rready,
  input  wire [255:0] axi_rdata,
  input  wire [1:0]   axi_rresp,
  input  wire         axi_rlast,

  output wire         fifo_wen,
  output wire [5:0]   fifo_waddr,
  output wire [255:0] fifo_wdata,
  output reg  [6:0]   r_wptr_gray,
  output reg  [63:0]  r_err,

  output wire         busy
);

  // ==========================================================================
  // AR FIFO read side
  // ==========================================================================

  wire [3:0] write_pointer_gray;
  reg  [3:0] read_pointer;
  wire [3:0] read_pointer_next;
  wire       ar_load;
  wire       ar_accept;

  // Ungated, so that a new entry wakes the region
  rbs_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk      (clk_ungated),
    .reset    (mc_rst | mc_core_rst),
    .data_in  (ar_wptr_gray),
    .data_out (write_pointer_gray)
  );

  assign ar_wake = (write_pointer_gray != ar_rptr_gray);

  assign ar_accept         = axi_arvalid & axi_arready;
  assign ar_load           = ar_wake & (~axi_arvalid | axi_arready) & ~mc_core_rst;
  assign read_pointer_next = read_pointer + 4'd1;

  always @(posedge clk) begin
    if (mc_rst | mc_core_rst) begin
      read_pointer <= 4'd0;
      ar_rptr_gray <= 4'd0;
    end else if (ar_load) begin
      read_pointer <= read_pointer_next;
      ar_rptr_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // ==========================================================================
  // AR output register
  // ==========================================================================

  reg [25:0] ar_word;

  // A presented AR stays valid across a core reset until it is accepted
  always @(posedge clk) begin
    if (mc_rst) begin
      axi_arvalid <= 1'b0;
    end else if (ar_load) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  // Reset so that axi_araddr is never unknown after a reset
  always @(posedge clk) begin
    if (mc_rst) begin
      ar_word <= 26'd0;
    end else if (ar_load) begin
      ar_word <= ar_words[26*read_pointer[2:0] +: 26];
    end
  end

  assign axi_araddr  = {ar_word, 6'd0};
  assign axi_arlen   = 8'd1;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'b01;

  // ==========================================================================
  // R input register
  // ==========================================================================

  reg         beat_valid;
  reg [255:0] beat_data;
  reg [1:0]   beat_resp;
  reg         beat_last;

  // On the ungated clock, so that it falls one cycle into mc_rst even when
  // the region is asleep
  always @(posedge clk_ungated) begin
    axi_rready <= ~mc_rst;
  end

  always @(posedge clk) begin
    if (mc_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= axi_rvalid & axi_rready;
    end
  end

  always @(posedge clk) begin
    if (axi_rvalid & axi_rready) begin
      beat_data <= axi_rdata;
      beat_resp <= axi_rresp;
      beat_last <= axi_rlast;
    end
  end

  // ==========================================================================
  // Burst accounting
  // ==========================================================================

  reg        second_beat;
  reg  [5:0] outstanding;
  reg  [5:0] discard_count;
  wire       burst_done;
  wire [5:0] outstanding_next;
  wire       discard;

  // Beats are counted, not taken from rlast, so a bad rlast cannot shift bursts
  always @(posedge clk) begin
    if (mc_rst) begin
      second_beat <= 1'b0;
    end else if (beat_valid) begin
      second_beat <= ~second_beat;
    end
  end

  assign burst_done       = beat_valid & second_beat;
  assign outstanding_next = outstanding + {5'd0, ar_accept} - {5'd0, burst_done};

  always @(posedge clk) begin
    if (mc_rst) begin
      outstanding <= 6'd0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // Reloaded on every cycle of the core reset. Until its release no AR
  // leaves the FIFO, so bursts at the controller plus a presented AR change
  // only by completions, and the count equals its value at the first cycle
  // less the bursts already dropped.
  always @(posedge clk) begin
    if (mc_rst) begin
      discard_count <= 6'd0;
    end else if (mc_core_rst) begin
      discard_count <= outstanding_next + {5'd0, axi_arvalid & ~axi_arready};
    end else if (burst_done && discard_count != 6'd0) begin
      discard_count <= discard_count - 6'd1;
    end
  end

  assign discard = mc_core_rst | (discard_count != 6'd0);

  // ==========================================================================
  // FIFO write and error flags
  // ==========================================================================

  reg  [6:0] fifo_pointer;
  wire [6:0] fifo_pointer_next;
  wire       beat_error;

  assign fifo_wen          = beat_valid & ~discard;
  assign fifo_waddr        = fifo_pointer[5:0];
  assign fifo_wdata        = beat_data;
  assign fifo_pointer_next = fifo_pointer + 7'd1;
  assign beat_error        = (beat_resp != 2'b00) | (beat_last != second_beat);

  always @(posedge clk) begin
    if (mc_rst | mc_core_rst) begin
      fifo_pointer <= 7'd0;
      r_wptr_gray  <= 7'd0;
    end else if (fifo_wen) begin
      fifo_pointer <= fifo_pointer_next;
      r_wptr_gray  <= fifo_pointer_next ^ (fifo_pointer_next >> 1);
    end
  end

  // Held flags, read in the core domain only behind the Gray pointer
  integer index;

  always @(posedge clk) begin
    for (index = 0; index < 64; index = index + 1) begin
      if (fifo_wen && fifo_pointer[5:0] == index[5:0]) begin
        r_err[index] <= beat_error;
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign busy = axi_arvalid | (outstanding != 6'd0) | (discard_count != 6'd0) | beat_valid | mc_core_rst;

endmodule
