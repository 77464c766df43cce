// ----------------------------------------------------------------------------
// rbs_queue.v  Per-stream FETCH queues with round-robin read
// ----------------------------------------------------------------------------

module rbs_queue (
  input  wire        clk,
  input  wire        rst,
  output wire        busy,

  // From intake
  input  wire        fq_valid,
  output wire        fq_ready,
  input  wire [2:0]  fq_stream,
  input  wire [35:0] fq_data,

  // To footprint
  output reg         qf_valid,
  input  wire        qf_ready,
  output reg  [2:0]  qf_stream,
  output reg  [35:0] qf_data
);

  // ---------------------------------------------------------------------------
  // Queue pointers
  // ---------------------------------------------------------------------------

  wire        push = fq_valid & fq_ready;
  wire        read_now;
  reg  [2:0]  grant;

  wire [7:0]  empty;
  wire [7:0]  full;
  wire [31:0] write_index;
  wire [31:0] read_index;

  genvar stream;
  generate
    for (stream = 0; stream < 8; stream = stream + 1) begin : g_stream
      reg [4:0] write_pointer;
      reg [4:0] read_pointer;

      assign empty[stream] = (write_pointer == read_pointer);
      assign full[stream]  = (write_pointer == {~read_pointer[4], read_pointer[3:0]});
      assign write_index[4 * stream +: 4] = write_pointer[3:0];
      assign read_index[4 * stream +: 4]  = read_pointer[3:0];

      always @(posedge clk) begin
        if (rst) begin
          write_pointer <= 5'd0;
          read_pointer  <= 5'd0;
        end else begin
          if (push && (fq_stream == stream)) begin
            write_pointer <= write_pointer + 5'd1;
          end
          if (read_now && (grant == stream)) begin
            read_pointer <= read_pointer + 5'd1;
          end
        end
      end
    end
  endgenerate

  // Full is taken from the registered pointers, not relieved by a read in the
  // same cycle, so a write never lands on the entry being read. A FETCH for a
  // full stream waits in intake and holds up every packet behind it.
  assign fq_ready = !full[fq_stream];

  // ---------------------------------------------------------------------------
  // Round-robin arbiter
  // ---------------------------------------------------------------------------

  reg  [2:0] last_grant;
  reg  [2:0] candidate;
  reg        found;
  integer    offset;

  always @(*) begin
    grant = last_grant;
    found = 1'b0;
    for (offset = 1; offset <= 8; offset = offset + 1) begin
      candidate = last_grant + offset[2:0];
      if (!found && !empty[candidate]) begin
        grant = candidate;
        found = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      last_grant <= 3'd7;
    end else if (read_now) begin
      last_grant <= grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue RAM
  // ---------------------------------------------------------------------------

  // The macro holds its read data while no read is issued, so its output
  // serves as the stage between the read and the output register.
  reg         held_valid;
  // verilator lint_off UNUSEDSIGNAL
  wire [63:0] read_data;
  // verilator lint_on UNUSEDSIGNAL
  wire        qf_advance = !qf_valid | qf_ready;

  assign read_now = found & (!held_valid | qf_advance);

  rbs_queue_ram u_queue_ram (
    .clk           (clk),
    .write_enable  (push),
    .write_address ({fq_stream, write_index[4 * fq_stream +: 4]}),
    .write_data    ({25'd0, fq_stream, fq_data}),
    .read_enable   (read_now),
    .read_address  ({grant, read_index[4 * grant +: 4]}),
    .read_data     (read_data)
  );

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      qf_valid   <= 1'b0;
    end else begin
      held_valid <= read_now | (held_valid & !qf_advance);
      if (qf_advance) begin
        qf_valid <= held_valid;
      end
    end
  end

  always @(posedge clk) begin
    if (held_valid & qf_advance) begin
      qf_stream <= read_data[38:36];
      qf_data   <= read_data[35:0];
    end
  end

  assign busy = !(&empty) | held_valid | qf_valid;

endmodule
