// ----------------------------------------------------------------------------
// rbs_footprint.v  FETCH bitmap expansion into tiles
// ----------------------------------------------------------------------------

module rbs_footprint (
  input  wire        clk,
  input  wire        rst,
  output wire        busy,

  // From queue
  input  wire        qf_valid,
  output wire        qf_ready,
  input  wire [2:0]  qf_stream,
  input  wire [35:0] qf_data,

  // To size table
  output reg         ft_valid,
  input  wire        ft_ready,
  output reg  [2:0]  ft_stream,
  output reg  [1:0]  ft_ref,
  output reg  [9:0]  ft_slot,
  output reg  [7:0]  ft_tile
);

  wire [9:0]  in_slot   = qf_data[35:26];
  wire [1:0]  in_ref    = qf_data[25:24];
  wire [3:0]  in_y      = qf_data[23:20];
  wire [3:0]  in_x      = qf_data[19:16];
  wire [15:0] in_bitmap = qf_data[15:0];

  reg  [15:0] pending;
  reg  [3:0]  origin_x;
  reg  [3:0]  origin_y;

  wire advance = !ft_valid | ft_ready;
  wire more    = |pending;

  assign qf_ready = advance & !more;

  // ---------------------------------------------------------------------------
  // Clipping
  // ---------------------------------------------------------------------------

  reg [15:0] in_band;
  integer    bit_index;

  always @(*) begin
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
      in_band[bit_index] = ({1'b0, in_x} + {3'd0, bit_index[1:0]} <= 5'd15)
                       & ({1'b0, in_y} + {3'd0, bit_index[3:2]} <= 5'd15);
    end
  end

  wire [15:0] clipped = in_bitmap & in_band & {16{qf_valid}};

  // ---------------------------------------------------------------------------
  // Lowest remaining bit
  // ---------------------------------------------------------------------------

  wire [15:0] source = more ? pending : clipped;
  wire [3:0]  base_x = more ? origin_x : in_x;
  wire [3:0]  base_y = more ? origin_y : in_y;

  reg  [3:0]  index;
  integer     scan;

  always @(*) begin
    index = 4'd0;
    for (scan = 15; scan >= 0; scan = scan - 1) begin
      if (source[scan]) begin
        index = scan[3:0];
      end
    end
  end

  wire [15:0] remaining = source & ~(16'd1 << index);
  wire [3:0]  tile_x    = base_x + {2'd0, index[1:0]};
  wire [3:0]  tile_y    = base_y + {2'd0, index[3:2]};

  // ---------------------------------------------------------------------------
  // Tile register
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      ft_valid <= 1'b0;
      pending  <= 16'd0;
    end else if (advance) begin
      ft_valid <= |source;
      pending  <= remaining;
    end
  end

  always @(posedge clk) begin
    if (advance & (|source)) begin
      ft_tile <= {tile_y, tile_x};
    end
    if (qf_valid & qf_ready) begin
      ft_stream <= qf_stream;
      ft_ref    <= in_ref;
      ft_slot   <= in_slot;
      origin_x  <= in_x;
      origin_y  <= in_y;
    end
  end

  // Pending bits always come with a valid tile
  assign busy = ft_valid;

endmodule
