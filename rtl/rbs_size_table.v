// ----------------------------------------------------------------------------
// rbs_size_table.v  Tile size lookup and SIZE read-modify-write
// ----------------------------------------------------------------------------

module rbs_size_table (
  input  wire        clk,
  input  wire        rst,
  input  wire        awake,
  output wire        busy,

  // Tiles from footprint
  input  wire        ft_valid,
  output wire        ft_ready,
  input  wire [2:0]  ft_stream,
  input  wire [1:0]  ft_ref,
  input  wire [9:0]  ft_slot,
  input  wire [7:0]  ft_tile,

  // SIZE from intake
  input  wire        sz_valid,
  output wire        sz_ready,
  input  wire [2:0]  sz_stream,
  input  wire [1:0]  sz_ref,
  input  wire [3:0]  sz_y,
  input  wire [1:0]  sz_xg,
  input  wire [31:0] sz_codes,
  input  wire        sz_pending,

  // To window
  output reg         st_valid,
  input  wire        st_ready,
  output reg  [2:0]  st_stream,
  output reg  [9:0]  st_slot,
  output reg  [7:0]  st_tile,
  output reg  [7:0]  st_size
);

  // ---------------------------------------------------------------------------
  // State and handshakes
  // ---------------------------------------------------------------------------

  // SIZE hold register
  reg         hold_valid;
  reg  [1:0]  hold_ref;
  reg  [7:0]  hold_address;
  reg         hold_half;
  reg  [31:0] hold_codes;
  reg         write_due;

  // Lookup waiting in the RAM output. The macro holds its read word while
  // ce_in is low, so the word stays there until the output register takes it.
  reg         lookup_valid;
  reg  [1:0]  lookup_ref;
  reg  [2:0]  lookup_stream;
  reg  [9:0]  lookup_slot;
  reg  [7:0]  lookup_tile;

  wire st_advance  = !st_valid | st_ready;
  wire output_free = !lookup_valid | st_advance;

  // Lookups wait for every SIZE ahead of them to be written, and the
  // read-modify-write waits until a lookup result has left the RAM output.
  assign sz_ready = awake & (!hold_valid | write_due);
  assign ft_ready = awake & !sz_pending & !hold_valid & output_free;

  wire size_accept = sz_valid & sz_ready;
  wire lookup_read = ft_valid & ft_ready;
  wire modify_read = hold_valid & !write_due & output_free;

  // ---------------------------------------------------------------------------
  // Size RAMs, one per reference
  // ---------------------------------------------------------------------------

  wire [7:0]   lookup_address = {ft_stream, ft_tile[7:4], ft_tile[3]};
  wire [7:0]   ram_address    = hold_valid ? hold_address : lookup_address;
  wire [255:0] read_data;

  genvar ram;
  generate
    for (ram = 0; ram < 4; ram = ram + 1) begin : g_ram
      wire [63:0] old_word = read_data[64 * ram +: 64];
      wire        enable   = (lookup_read & (ft_ref == ram))
                           | ((modify_read | write_due) & (hold_ref == ram));

      // Write data comes straight from the word read one cycle earlier
      rbs_size_ram u_size_ram (
        .clk          (clk),
        .enable       (enable),
        .write_enable (write_due),
        .address      (ram_address),
        .write_data   (hold_half ? {hold_codes, old_word[31:0]} : {old_word[63:32], hold_codes}),
        .read_data    (read_data[64 * ram +: 64])
      );
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      hold_valid   <= 1'b0;
      write_due    <= 1'b0;
      lookup_valid <= 1'b0;
      st_valid     <= 1'b0;
    end else begin
      hold_valid   <= size_accept | (hold_valid & !write_due);
      write_due    <= modify_read;
      lookup_valid <= lookup_read | (lookup_valid & !st_advance);
      if (st_advance) begin
        st_valid <= lookup_valid;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data
  // ---------------------------------------------------------------------------

  wire [63:0] lookup_word = read_data[64 * lookup_ref +: 64];

  always @(posedge clk) begin
    if (size_accept) begin
      hold_ref     <= sz_ref;
      hold_address <= {sz_stream, sz_y, sz_xg[1]};
      hold_half    <= sz_xg[0];
      hold_codes   <= sz_codes;
    end
    if (lookup_read) begin
      lookup_ref    <= ft_ref;
      lookup_stream <= ft_stream;
      lookup_slot   <= ft_slot;
      lookup_tile   <= ft_tile;
    end
    if (st_advance & lookup_valid) begin
      st_stream <= lookup_stream;
      st_slot   <= lookup_slot;
      st_tile   <= lookup_tile;
      st_size   <= lookup_word[8 * lookup_tile[2:0] +: 8];
    end
  end

  assign busy = hold_valid | lookup_valid | st_valid;

endmodule
