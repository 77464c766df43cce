// ----------------------------------------------------------------------------
// rbs_return.v  In-flight records, read-data FIFO read side, return port
// ----------------------------------------------------------------------------

module rbs_return (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         core_mc_rst,
  input  wire         awake,

  input  wire         rec_valid,
  output wire         rec_ready,
  input  wire [7:0]   rec_mask,
  input  wire [9:0]   rec_slot,
  input  wire [7:0]   rec_tile,
  input  wire [7:0]   rec_burst,
  input  wire         rec_last,
  output reg  [5:0]   pop_count,

  input  wire [6:0]   r_wptr_gray,
  input  wire [63:0]  r_err,
  output wire         fifo_ren,
  output wire [5:0]   fifo_raddr,
  input  wire [255:0] fifo_rdata,

  output reg          ret_valid,
  input  wire         ret_ready,
  output reg  [255:0] ret_data,
  output reg  [7:0]   ret_streams,
  output reg  [9:0]   ret_slot,
  output reg  [7:0]   ret_tile,
  output reg  [8:0]   ret_beat,
  output reg          ret_last,
  output reg          ret_error,

  output wire         busy
);

  // Beat information: streams, slot, tile, burst, beat, last
  localparam INFO = 36;

  // ==========================================================================
  // In-flight records
  // ==========================================================================

  reg  [34:0] records [0:31];
  reg  [5:0]  record_write;
  reg  [5:0]  record_read;
  wire        record_push;
  wire        record_pop;
  wire [5:0]  record_write_next;
  wire [5:0]  record_read_next;

  // Credits guarantee a free record, so only the region clock gates the push
  assign rec_ready   = awake;
  assign record_push = rec_valid & awake;

  assign record_write_next = record_write + {5'd0, record_push};
  assign record_read_next  = record_read + {5'd0, record_pop};

  always @(posedge clk) begin
    if (record_push) begin
      records[record_write[4:0]] <= {rec_mask, rec_slot, rec_tile, rec_burst, rec_last};
    end
  end

  always @(posedge clk) begin
    if (core_rst) begin
      record_write <= 6'd0;
      record_read  <= 6'd0;
    end else begin
      record_write <= record_write_next;
      record_read  <= record_read_next;
    end
  end

  always @(posedge clk) begin
    if (core_rst) begin
      pop_count <= 6'd0;
    end else if (record_pop) begin
      pop_count <= pop_count + 6'd1;
    end
  end

  // ==========================================================================
  // Memory reset cut
  // ==========================================================================

  reg  [5:0] cut_count;
  wire       cut_mode;

  // Every record present while the memory domain is in reset loses its beats
  always @(posedge clk) begin
    if (core_rst) begin
      cut_count <= 6'd0;
    end else if (core_mc_rst) begin
      cut_count <= record_write_next - record_read_next;
    end else if (record_pop && cut_count != 6'd0) begin
      cut_count <= cut_count - 6'd1;
    end
  end

  assign cut_mode = core_mc_rst | (cut_count != 6'd0);

  // ==========================================================================
  // FIFO read
  // ==========================================================================

  wire [6:0]  write_pointer_gray;
  reg  [6:0]  read_pointer;
  reg  [6:0]  read_pointer_gray;
  wire [6:0]  read_pointer_next;
  wire [34:0] head;
  reg         head_beat;
  wire        fifo_empty;
  wire        room;
  wire        take;

  reg              pending_valid;
  reg              pending_error;
  reg  [INFO-1:0]  pending_info;
  wire             out_free;
  reg  [1:0]       skid_count;

  rbs_sync #(
    .WIDTH (7)
  ) u_write_pointer_sync (
    .clk      (clk),
    .reset    (core_rst | core_mc_rst),
    .data_in  (r_wptr_gray),
    .data_out (write_pointer_gray)
  );

  assign head       = records[record_read[4:0]];
  assign fifo_empty = (write_pointer_gray == read_pointer_gray);

  // Output register and two skid entries cover the two-cycle read latency
  // from registered state alone, so ret_ready never reaches the RAM pins.
  assign room = ({2'd0, ret_valid} + {2'd0, pending_valid} + {1'd0, skid_count}) < 3'd3;

  // Cut beats come from the records alone, without a RAM read
  assign take       = (record_write != record_read) & room & (cut_mode | ~fifo_empty);
  assign record_pop = take & head_beat;

  assign fifo_ren          = take & ~cut_mode;
  assign fifo_raddr        = read_pointer[5:0];
  assign read_pointer_next = read_pointer + 7'd1;

  always @(posedge clk) begin
    if (core_rst | core_mc_rst) begin
      read_pointer      <= 7'd0;
      read_pointer_gray <= 7'd0;
    end else if (fifo_ren) begin
      read_pointer      <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always @(posedge clk) begin
    if (core_rst) begin
      head_beat <= 1'b0;
    end else if (take) begin
      head_beat <= ~head_beat;
    end
  end

  // ==========================================================================
  // RAM output stage
  // ==========================================================================

  // RAM data arrives in the cycle after the read and is taken at its end
  always @(posedge clk) begin
    if (core_rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= take;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      pending_error <= cut_mode | r_err[read_pointer[5:0]];
      pending_info  <= {head[34:1], head_beat, head[0] & head_beat};
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  reg  [255:0]    skid_data  [0:1];
  reg  [INFO-1:0] skid_info  [0:1];
  reg  [1:0]      skid_error;
  reg             skid_head;
  reg             skid_tail;
  wire            skid_write;
  wire            skid_read;

  assign out_free   = ~ret_valid | ret_ready;

  assign skid_read  = out_free & (skid_count != 2'd0);
  assign skid_write = pending_valid & ~(out_free & (skid_count == 2'd0));

  always @(posedge clk) begin
    if (core_rst) begin
      skid_head  <= 1'b0;
      skid_tail  <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      skid_head  <= skid_head ^ skid_read;
      skid_tail  <= skid_tail ^ skid_write;
      skid_count <= skid_count + {1'b0, skid_write} - {1'b0, skid_read};
    end
  end

  always @(posedge clk) begin
    if (skid_write) begin
      skid_data[skid_tail] <= fifo_rdata;
      skid_info[skid_tail] <= pending_info;
    end
  end

  // Beats waiting here when the memory reset arrives leave as errors
  always @(posedge clk) begin
    if (core_mc_rst) begin
      skid_error <= 2'b11;
    end else if (skid_write) begin
      skid_error[skid_tail] <= pending_error;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  wire [255:0]    source_data;
  wire [INFO-1:0] source_info;
  wire            source_error;
  wire            out_load;

  assign source_data  = skid_read ? skid_data[skid_head]  : fifo_rdata;
  assign source_info  = skid_read ? skid_info[skid_head]  : pending_info;
  assign source_error = (skid_read ? skid_error[skid_head] : pending_error) | core_mc_rst;
  assign out_load     = out_free & (skid_read | pending_valid);

  always @(posedge clk) begin
    if (core_rst) begin
      ret_valid <= 1'b0;
    end else if (out_free) begin
      ret_valid <= skid_read | pending_valid;
    end
  end

  // Reset as well, so that no output is unknown after a reset. Data is
  // zeroed on every error beat.
  always @(posedge clk) begin
    if (core_rst) begin
      ret_data  <= 256'd0;
      ret_error <= 1'b0;
      {ret_streams, ret_slot, ret_tile, ret_beat, ret_last} <= {INFO{1'b0}};
    end else if (out_load) begin
      ret_data  <= source_error ? 256'd0 : source_data;
      ret_error <= source_error;
      {ret_streams, ret_slot, ret_tile, ret_beat, ret_last} <= source_info;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign busy = (record_write != record_read) | pending_valid | (skid_count != 2'd0) | ret_valid;

endmodule
