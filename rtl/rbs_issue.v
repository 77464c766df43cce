// ----------------------------------------------------------------------------
// rbs_issue.v  AR crossing FIFO write side, credits, record push
// ----------------------------------------------------------------------------

module rbs_issue (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         core_mc_rst,

  input  wire         iss_valid,
  input  wire [7:0]   iss_mask,
  input  wire [9:0]   iss_slot,
  input  wire [7:0]   iss_tile,
  input  wire [7:0]   iss_burst,
  input  wire         iss_last,
  output wire         iss_room,

  output reg  [207:0] ar_words,
  output reg  [3:0]   ar_wptr_gray,
  input  wire [3:0]   ar_rptr_gray,

  output reg          rec_valid,
  input  wire         rec_ready,
  output reg  [7:0]   rec_mask,
  output reg  [9:0]   rec_slot,
  output reg  [7:0]   rec_tile,
  output reg  [7:0]   rec_burst,
  output reg          rec_last,

  input  wire [5:0]   pop_count,
  output wire         busy
);

  // ==========================================================================
  // AR FIFO pointers
  // ==========================================================================

  reg  [3:0] write_pointer;
  wire [3:0] read_pointer_gray;
  wire [3:0] read_pointer;
  wire       ar_write;
  wire [3:0] write_pointer_next;

  rbs_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk      (clk),
    .reset    (core_rst | core_mc_rst),
    .data_in  (ar_rptr_gray),
    .data_out (read_pointer_gray)
  );

  assign read_pointer[3] = read_pointer_gray[3];
  assign read_pointer[2] = read_pointer_gray[2] ^ read_pointer[3];
  assign read_pointer[1] = read_pointer_gray[1] ^ read_pointer[2];
  assign read_pointer[0] = read_pointer_gray[0] ^ read_pointer[1];

  wire ar_full  = (write_pointer[3] != read_pointer[3]) & (write_pointer[2:0] == read_pointer[2:0]);
  wire ar_empty = (write_pointer == read_pointer);

  // AR is dropped while the memory clock domain is in reset
  assign ar_write           = iss_valid & ~core_mc_rst;
  assign write_pointer_next = write_pointer + 4'd1;

  always @(posedge clk) begin
    if (core_rst | core_mc_rst) begin
      write_pointer <= 4'd0;
      ar_wptr_gray  <= 4'd0;
    end else if (ar_write) begin
      write_pointer <= write_pointer_next;
      ar_wptr_gray  <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // ==========================================================================
  // AR FIFO storage
  // ==========================================================================

  // Held words, read in the memory clock domain only behind the Gray pointer
  integer entry;

  always @(posedge clk) begin
    for (entry = 0; entry < 8; entry = entry + 1) begin
      if (ar_write && write_pointer[2:0] == entry[2:0]) begin
        ar_words[26*entry +: 26] <= {iss_slot, iss_tile, iss_burst};
      end
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  reg  [5:0] issue_count;
  wire [5:0] outstanding = issue_count - pop_count;

  // Every issued burst holds a credit until its record pops, cut bursts too
  always @(posedge clk) begin
    if (core_rst) begin
      issue_count <= 6'd0;
    end else if (iss_valid) begin
      issue_count <= issue_count + 6'd1;
    end
  end

  // ==========================================================================
  // Record push register
  // ==========================================================================

  always @(posedge clk) begin
    if (core_rst) begin
      rec_valid <= 1'b0;
    end else if (iss_valid) begin
      rec_valid <= 1'b1;
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (iss_valid) begin
      rec_mask  <= iss_mask;
      rec_slot  <= iss_slot;
      rec_tile  <= iss_tile;
      rec_burst <= iss_burst;
      rec_last  <= iss_last;
    end
  end

  // ==========================================================================
  // Room and status
  // ==========================================================================

  // Outstanding never exceeds 32, so bit 5 alone marks the limit
  assign iss_room = ~ar_full & ~outstanding[5] & (~rec_valid | rec_ready) & ~core_mc_rst;

  assign busy = ~ar_empty | (outstanding != 6'd0) | rec_valid;

endmodule
