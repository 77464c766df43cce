// ----------------------------------------------------------------------------
// rbs_window.v  Reorder window and burst picker
// ----------------------------------------------------------------------------

module rbs_window #(
  parameter WINDOW_DEPTH = 32
) (
  input  wire       clk,
  input  wire       rst,
  input  wire       awake,
  output wire       busy,

  // Tiles from size table
  input  wire       st_valid,
  output wire       st_ready,
  input  wire [2:0] st_stream,
  input  wire [9:0] st_slot,
  input  wire [7:0] st_tile,
  input  wire [7:0] st_size,

  // Bursts to issue
  output wire       iss_valid,
  output reg  [7:0] iss_mask,
  output reg  [9:0] iss_slot,
  output reg  [7:0] iss_tile,
  output reg  [7:0] iss_burst,
  output wire       iss_last,
  input  wire       iss_room,

  output reg        pick_valid
);

  localparam DEPTH = WINDOW_DEPTH;

  // Entry state, one slice per entry
  wire [DEPTH-1:0]       entry_valid;
  wire [DEPTH-1:0]       entry_row_hit;
  wire [DEPTH-1:0]       entry_starved;
  wire [DEPTH-1:0]       entry_match;
  wire [DEPTH-1:0]       entry_candidate;
  wire [DEPTH*8-1:0]     entry_mask;
  wire [DEPTH*10-1:0]    entry_slot;
  wire [DEPTH*8-1:0]     entry_tile;
  wire [DEPTH*8-1:0]     entry_size;
  wire [DEPTH*8-1:0]     entry_burst;

  // Bit j of row i is set when entry j is older than entry i.
  wire [DEPTH*DEPTH-1:0] older_than;

  // Insert stage registers
  reg                    insert_valid;
  reg  [2:0]             insert_stream;
  reg  [9:0]             insert_slot;
  reg  [7:0]             insert_tile;
  reg  [7:0]             insert_size;
  reg  [DEPTH-1:0]       insert_hit;
  wire                   insert_done;
  wire [DEPTH-1:0]       allocate;
  wire [DEPTH-1:0]       merge_write;
  wire [DEPTH-1:0]       merge_target;
  wire [DEPTH-1:0]       merge_blocked;
  wire                   merge_any;
  wire                   free_any;

  // Select register
  reg  [DEPTH-1:0]       selected;

  // ---------------------------------------------------------------------------
  // Compare stage
  // ---------------------------------------------------------------------------

  // Handshake
  wire             ready_internal = !insert_valid | merge_any | free_any;
  wire             capture        = st_valid & st_ready;

  assign st_ready = ready_internal & awake;

  // Equal {slot, tile} is the overlap test, because ranges of one tile always
  // overlap and ranges of different tiles never do (a tile spans at most 256
  // bursts). The tile that the insert stage writes into a free entry at this
  // edge is matched through allocate, because the entry is not valid yet.
  wire             same_as_insert = ({st_slot, st_tile} == {insert_slot, insert_tile});
  wire [DEPTH-1:0] compare_hit    = entry_match | (allocate & {DEPTH{same_as_insert}});

  always @(posedge clk) begin
    if (rst)
      insert_valid <= 1'b0;
    else if (capture)
      insert_valid <= 1'b1;
    else if (insert_done)
      insert_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (capture) begin
      insert_stream <= st_stream;
      insert_slot   <= st_slot;
      insert_tile   <= st_tile;
      insert_size   <= st_size;
      insert_hit    <= compare_hit;
    end
  end

  // ---------------------------------------------------------------------------
  // Insert stage
  // ---------------------------------------------------------------------------

  wire [7:0]       insert_stream_bit = 8'd1 << insert_stream;

  // Candidates are checked with this cycle's state, so a merge, selection,
  // issue or free after the compare is seen.
  assign merge_target = entry_candidate & ~merge_blocked;
  assign merge_any    = |entry_candidate;

  // Free entry, lowest index first
  integer          free_index;
  reg  [DEPTH-1:0] free_first;
  reg              free_seen;

  always @* begin
    free_seen = 1'b0;
    for (free_index = 0; free_index < DEPTH; free_index = free_index + 1) begin
      free_first[free_index] = !entry_valid[free_index] & !free_seen;
      free_seen              = free_seen | !entry_valid[free_index];
    end
  end

  assign free_any    = !(&entry_valid);
  assign insert_done = insert_valid & (merge_any | free_any);
  assign merge_write = merge_target & {DEPTH{insert_valid}};
  assign allocate    = free_first & {DEPTH{insert_valid & !merge_any}};

  // ---------------------------------------------------------------------------
  // Select stage
  // ---------------------------------------------------------------------------

  // A selection waits while the select register is full, so every entry
  // valid at a select is eligible.
  wire             any_starved  = |entry_starved;
  wire             any_row_hit  = |entry_row_hit;
  wire [DEPTH-1:0] pick_set     = any_starved ? entry_starved :
                                  any_row_hit ? entry_row_hit : entry_valid;
  wire [DEPTH-1:0] pick_blocked;
  wire [DEPTH-1:0] pick_winner  = pick_set & ~pick_blocked;

  // An entry outside the chosen set that no member outranks in age is older
  // than the winner, so it has been passed over.
  wire [DEPTH-1:0] passed_over  = entry_valid & ~pick_set & ~pick_blocked;
  wire             select_fire  = !pick_valid & iss_room & (|entry_valid);
  wire             issue_fire   = pick_valid & iss_room;

  // Select register
  always @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      selected   <= {DEPTH{1'b0}};
    end else if (select_fire) begin
      pick_valid <= 1'b1;
      selected   <= pick_winner;
    end else if (issue_fire) begin
      pick_valid <= 1'b0;
      selected   <= {DEPTH{1'b0}};
    end
  end

  // The counts step one cycle after the select, to keep the increment off
  // the select path. The next select comes no sooner than the issue after it.
  reg  [DEPTH-1:0] passed_step;

  always @(posedge clk) begin
    if (rst)
      passed_step <= {DEPTH{1'b0}};
    else
      passed_step <= passed_over & {DEPTH{select_fire}};
  end

  // ---------------------------------------------------------------------------
  // Issue stage
  // ---------------------------------------------------------------------------

  // Fields of the selected entry
  integer    issue_index;
  reg  [7:0] issue_size;

  always @* begin
    iss_mask   = 8'd0;
    iss_slot   = 10'd0;
    iss_tile   = 8'd0;
    iss_burst  = 8'd0;
    issue_size = 8'd0;
    for (issue_index = 0; issue_index < DEPTH; issue_index = issue_index + 1) begin
      iss_mask   = iss_mask   | (entry_mask[issue_index*8 +: 8]   & {8{selected[issue_index]}});
      iss_slot   = iss_slot   | (entry_slot[issue_index*10 +: 10] & {10{selected[issue_index]}});
      iss_tile   = iss_tile   | (entry_tile[issue_index*8 +: 8]   & {8{selected[issue_index]}});
      iss_burst  = iss_burst  | (entry_burst[issue_index*8 +: 8]  & {8{selected[issue_index]}});
      issue_size = issue_size | (entry_size[issue_index*8 +: 8]   & {8{selected[issue_index]}});
    end
  end

  // The burst leaves in the cycle that iss_room allows, so iss_room must not
  // depend on iss_valid. Fields are read in this cycle, which carries a merge
  // made at the select edge.
  assign iss_valid = issue_fire;
  assign iss_last  = (iss_burst == issue_size);

  // Next burst of the selected entry
  wire [7:0]  issue_next_burst = iss_burst + 8'd1;

  // Bank and row of the burst address {slot, tile, burst, 6'b0}
  wire [3:0]  issue_bank      = {iss_tile[4] ^ iss_tile[0], iss_tile[3:1] ^ iss_burst[7:5]};
  wire [3:0]  issue_next_bank = {iss_tile[4] ^ iss_tile[0], iss_tile[3:1] ^ issue_next_burst[7:5]};
  wire [16:0] issue_row       = {iss_slot, iss_tile[7:1]};

  // ---------------------------------------------------------------------------
  // Open-row table
  // ---------------------------------------------------------------------------

  // Row values need no reset, because a bank is compared only when valid.
  reg  [15:0] open_valid;
  reg  [16:0] open_row [0:15];

  // Table write at issue
  always @(posedge clk) begin
    if (rst)
      open_valid <= 16'd0;
    else if (issue_fire)
      open_valid[issue_bank] <= 1'b1;
  end

  always @(posedge clk) begin
    if (issue_fire)
      open_row[issue_bank] <= issue_row;
  end

  // Issued entry moving on to the next bank
  wire        next_bank_same = (issue_next_bank == issue_bank);
  wire        next_bank_open = open_valid[issue_next_bank] & (open_row[issue_next_bank] == issue_row);
  wire        issue_next_hit = next_bank_same | next_bank_open;

  // New entry, with the bank written at this edge bypassed
  wire [3:0]  insert_bank     = {insert_tile[4] ^ insert_tile[0], insert_tile[3:1]};
  wire [16:0] insert_row      = {insert_slot, insert_tile[7:1]};
  wire        insert_bypass   = issue_fire & (issue_bank == insert_bank);
  wire        insert_open     = open_valid[insert_bank] & (open_row[insert_bank] == insert_row);
  wire        insert_row_hit  = insert_bypass ? (issue_row == insert_row) : insert_open;

  // ---------------------------------------------------------------------------
  // Age matrix
  // ---------------------------------------------------------------------------

  // One register per pair, set when the lower-numbered entry is the older.
  // While either entry is free the pair is rewritten every cycle, so that a
  // valid entry stays older than any entry allocated later. Only valid bits
  // steer it, which keeps the allocate decode off these registers.
  genvar row;
  genvar column;

  generate
    for (row = 0; row < DEPTH; row = row + 1) begin : age_row
      assign older_than[row*DEPTH + row] = 1'b0;

      for (column = row + 1; column < DEPTH; column = column + 1) begin : age_column
        reg row_older;

        always @(posedge clk) begin
          if (!(entry_valid[row] & entry_valid[column]))
            row_older <= !entry_valid[column];
        end

        assign older_than[column*DEPTH + row] = row_older;
        assign older_than[row*DEPTH + column] = !row_older;
      end

      // Oldest of a set
      assign merge_blocked[row] = |(entry_candidate & older_than[row*DEPTH +: DEPTH]);
      assign pick_blocked[row]  = |(pick_set & older_than[row*DEPTH +: DEPTH]);
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  genvar index;

  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : entry
      reg       valid;
      reg [7:0] mask;
      reg [9:0] slot;
      reg [7:0] tile;
      reg [7:0] size;
      reg [7:0] burst;
      reg       row_hit;
      reg [4:0] passed;

      // Compares against this entry
      wire       issued    = |burst;
      wire       issue_own = issue_fire & selected[index];
      wire [3:0] bank      = {tile[4] ^ tile[0], tile[3:1] ^ burst[7:5]};
      wire       on_bank   = (bank == issue_bank);
      wire       same_row  = ({slot, tile[7:1]} == issue_row);
      wire       bigger    = (insert_size > size);

      assign entry_valid[index]           = valid;
      assign entry_row_hit[index]         = valid & row_hit;
      assign entry_starved[index]         = valid & passed[4];
      assign entry_match[index]           = valid & ({slot, tile} == {st_slot, st_tile});
      assign entry_candidate[index]       = insert_hit[index] & valid & !issued & !selected[index]
                                            & !(|(mask & insert_stream_bit));
      assign entry_mask[index*8 +: 8]     = mask;
      assign entry_slot[index*10 +: 10]   = slot;
      assign entry_tile[index*8 +: 8]     = tile;
      assign entry_size[index*8 +: 8]     = size;
      assign entry_burst[index*8 +: 8]    = burst;

      // Valid bit
      always @(posedge clk) begin
        if (rst)
          valid <= 1'b0;
        else if (allocate[index])
          valid <= 1'b1;
        else if (issue_own & iss_last)
          valid <= 1'b0;
      end

      // A free entry follows the insert stage every cycle, so only the valid
      // bit waits for the allocate decode.
      always @(posedge clk) begin
        if (!valid) begin
          mask <= insert_stream_bit;
          slot <= insert_slot;
          tile <= insert_tile;
        end else if (merge_write[index]) begin
          mask <= mask | insert_stream_bit;
        end
      end

      // Merge keeps the larger end
      always @(posedge clk) begin
        if (!valid | (merge_write[index] & bigger))
          size <= insert_size;
      end

      // Next burst
      always @(posedge clk) begin
        if (!valid)
          burst <= 8'd0;
        else if (issue_own)
          burst <= issue_next_burst;
      end

      // Row-hit flag
      always @(posedge clk) begin
        if (!valid)
          row_hit <= insert_row_hit;
        else if (issue_own)
          row_hit <= issue_next_hit;
        else if (issue_fire & on_bank)
          row_hit <= same_row;
      end

      // Passed-over count, saturating at 16
      always @(posedge clk) begin
        if (!valid)
          passed <= 5'd0;
        else if (passed_step[index] & !passed[4])
          passed <= passed + 5'd1;
      end
    end
  endgenerate

  // Work held by the region
  assign busy = (|entry_valid) | insert_valid | pick_valid;

endmodule
