// ----------------------------------------------------------------------------
// rbs_intake.v  Request skid, packet decode and slot table
// ----------------------------------------------------------------------------

module rbs_intake (
  input  wire        clk,
  input  wire        rst,
  // awake is not needed here: req_ready is a register of this region, and
  // busy keeps the gate open while it is set
  // verilator lint_off UNUSEDSIGNAL
  input  wire        awake,
  // verilator lint_on UNUSEDSIGNAL
  output wire        busy,
  input  wire        wake_q,

  // Request channel
  input  wire        req_valid,
  output reg         req_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [63:0] req_data,
  // verilator lint_on UNUSEDSIGNAL
  output reg         irq_error,

  // FETCH to queue
  output reg         fq_valid,
  input  wire        fq_ready,
  output reg  [2:0]  fq_stream,
  output reg  [35:0] fq_data,

  // SIZE to size table
  output reg         sz_valid,
  input  wire        sz_ready,
  output reg  [2:0]  sz_stream,
  output reg  [1:0]  sz_ref,
  output reg  [3:0]  sz_y,
  output reg  [1:0]  sz_xg,
  output reg  [31:0] sz_codes,
  output wire        sz_pending
);

  localparam KIND_FETCH  = 2'b00;
  localparam KIND_SIZE   = 2'b01;
  localparam KIND_CONFIG = 2'b10;

  // ---------------------------------------------------------------------------
  // Input skid
  // ---------------------------------------------------------------------------

  // Kept fields: kind, stream, ref, y, x, payload
  wire [46:0] packet = {req_data[63:57], req_data[55:48], req_data[31:0]};
  wire        accept = req_valid & req_ready;

  reg         head_valid;
  reg  [46:0] head;
  reg         spare_valid;
  reg  [46:0] spare;

  wire [1:0]  head_kind    = head[46:45];
  wire [2:0]  head_stream  = head[44:42];
  wire [1:0]  head_ref     = head[41:40];
  wire [3:0]  head_y       = head[39:36];
  wire [3:0]  head_x       = head[35:32];
  wire [31:0] head_payload = head[31:0];

  // Decode
  wire is_fetch    = head_valid & (head_kind == KIND_FETCH);
  wire is_size     = head_valid & (head_kind == KIND_SIZE);
  wire is_config   = head_valid & (head_kind == KIND_CONFIG);
  wire is_reserved = head_valid & (&head_kind);

  // A FETCH whose stream queue is full waits here and blocks every packet
  // behind it, of every stream and kind, until that queue drains.
  wire fetch_room = !fq_valid | fq_ready;
  wire size_room  = !sz_valid | sz_ready;
  wire pop_fetch  = is_fetch & fetch_room;
  wire pop_size   = is_size & size_room;
  wire pop        = pop_fetch | pop_size | is_config | is_reserved;

  wire head_stays       = head_valid & !pop;
  wire head_valid_next  = head_stays | spare_valid | accept;
  wire spare_valid_next = head_stays ? (spare_valid | accept) : (spare_valid & accept);

  // Skid control and request ready
  always @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      req_ready   <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      req_ready   <= !spare_valid_next & wake_q;
    end
  end

  // Skid data
  always @(posedge clk) begin
    if (!head_stays & (spare_valid | accept)) begin
      head <= spare_valid ? spare : packet;
    end
    if (accept) begin
      spare <= packet;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot table and error flag
  // ---------------------------------------------------------------------------

  reg  [319:0] slot_table;
  wire [4:0]   slot_index = {head_stream, head_ref};
  wire [9:0]   head_slot  = slot_table[10 * slot_index +: 10];

  genvar entry;
  generate
    for (entry = 0; entry < 32; entry = entry + 1) begin : g_slot
      always @(posedge clk) begin
        if (rst) begin
          slot_table[10 * entry +: 10] <= 10'd0;
        end else if (is_config && (slot_index == entry)) begin
          slot_table[10 * entry +: 10] <= head_payload[9:0];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      irq_error <= 1'b0;
    end else if (is_config) begin
      irq_error <= 1'b0;
    end else if (is_reserved) begin
      irq_error <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // FETCH and SIZE hand-off registers
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      fq_valid <= 1'b0;
    end else if (fetch_room) begin
      fq_valid <= is_fetch;
    end
  end

  always @(posedge clk) begin
    if (pop_fetch) begin
      fq_stream <= head_stream;
      fq_data   <= {head_slot, head_ref, head_y, head_x, head_payload[15:0]};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      sz_valid <= 1'b0;
    end else if (size_room) begin
      sz_valid <= is_size;
    end
  end

  always @(posedge clk) begin
    if (pop_size) begin
      sz_stream <= head_stream;
      sz_ref    <= head_ref;
      sz_y      <= head_y;
      sz_xg     <= head_x[3:2];
      sz_codes  <= head_payload;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // The spare entry is left out on purpose. A SIZE there can sit behind a
  // FETCH stalled on a full queue, and holding lookups would then stop the
  // queue from draining. Every FETCH after a SIZE is still behind it.
  assign sz_pending = sz_valid | is_size;

  assign busy = head_valid | fq_valid | sz_valid | req_ready;

endmodule
