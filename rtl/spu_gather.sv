// Feature gather and parent numbering behind the merge tree.
module spu_gather #(
  parameter int REDUCE_LANES = 64
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // MERGED STREAM
  input  logic         root_valid,
  input  logic         root_mark,      // end of tile
  input  logic [31:0]  root_key,
  input  logic [7:0]   root_index,
  input  logic [2:0]   root_offset,
  output logic         root_pop,

  // FEATURE READ
  output logic         fs_read,
  output logic         fs_read_slot,
  output logic [7:0]   fs_read_address,
  input  logic [255:0] read_data_low,
  input  logic [255:0] read_data_high,

  // MAP WRITE
  input  logic [1:0]   map_bank_free,
  output logic         map_write,
  output logic         map_bank,
  output logic [7:0]   map_address,
  output logic [31:0]  map_write_data,

  // TILE DONE
  output logic [1:0]   slot_release,
  output logic         tile_gathered,
  output logic [8:0]   tile_children,
  output logic         tile_bank,

  // PARENTS
  input  logic         parent_space,
  output logic         parent_valid,
  output logic [31:0]  parent_key,
  output logic [7:0]   parent_mask,
  output logic         parent_last,
  output logic [511:0] parent_feat
);

  localparam int ENTRY_WIDTH = 44;

  // Look-ahead entries {mark, key, index, offset}, entry 0 at the head
  logic [ENTRY_WIDTH-1:0] entry [3];
  logic [ENTRY_WIDTH-1:0] root_entry;
  logic [1:0]             entry_count;
  logic [1:0]             count_shifted;
  logic [1:0]             count_next;
  logic                   root_space;

  logic                   head_mark;
  logic [31:0]            head_key;
  logic [7:0]             head_index;
  logic [2:0]             head_offset;
  logic                   next_mark;
  logic [31:0]            next_key;
  logic                   head_present;
  logic                   next_present;

  logic                   issue;
  logic                   drop_mark;
  logic                   shift;
  logic                   parent_end;
  logic                   pace_hold;

  logic [12:0]            tile_sequence;
  logic                   parity;
  logic [7:0]             parent_number;
  logic [8:0]             child_count;
  logic                   parent_open;

  logic                   read_first;
  logic                   read_end;
  logic                   read_tile_end;
  logic [31:0]            read_key;
  logic [2:0]             read_offset;

  logic                   data_valid;
  logic                   data_first;
  logic                   data_end;
  logic                   data_tile_end;
  logic [31:0]            data_key;
  logic [2:0]             data_offset;

  logic                   fold_valid;
  logic                   fold_first;
  logic                   fold_end;
  logic                   fold_tile_end;
  logic [31:0]            fold_key;
  logic [2:0]             fold_offset;

  // LOOK-AHEAD ENTRIES
  // The pop depends on registered occupancy only and never on the issue logic below.
  assign root_entry = {root_mark, root_key, root_index, root_offset};
  assign root_pop = root_valid & root_space;

  assign head_mark = entry[0][43];
  assign head_key = entry[0][42:11];
  assign head_index = entry[0][10:3];
  assign head_offset = entry[0][2:0];
  assign next_mark = entry[1][43];
  assign next_key = entry[1][42:11];
  assign head_present = entry_count != 2'd0;
  assign next_present = entry_count[1];

  // ISSUE
  // A child is read only once its successor is in view, which tells whether it ends its parent.
  assign issue = next_present & ~head_mark & parent_space & map_bank_free[parity] & ~pace_hold;
  assign drop_mark = head_present & head_mark;
  assign shift = issue | drop_mark;
  assign parent_end = next_mark | (next_key != head_key);

  assign count_shifted = entry_count - {1'b0, shift};
  assign count_next = count_shifted + {1'b0, root_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_count <= 2'd0;
      root_space <= 1'b0;
    end
    else begin
      entry_count <= count_next;
      root_space <= count_next != 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (root_pop & (count_shifted == 2'd0))
      entry[0] <= root_entry;
    else if (shift)
      entry[0] <= entry[1];

    if (root_pop & (count_shifted == 2'd1))
      entry[1] <= root_entry;
    else if (shift)
      entry[1] <= entry[2];

    if (root_pop & (count_shifted == 2'd2))
      entry[2] <= root_entry;
  end

  // PACING
  if (REDUCE_LANES == 32) begin : g_pace_two
    always_ff @(posedge clk) begin
      if (reset)
        pace_hold <= 1'b0;
      else
        pace_hold <= issue;
    end
  end
  else begin : g_pace_one
    assign pace_hold = 1'b0;
  end

  // TILE AND PARENT NUMBERING
  assign parity = tile_sequence[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_sequence <= 13'd0;
      parent_number <= 8'd0;
      child_count <= 9'd0;
      parent_open <= 1'b0;
    end
    else if (issue) begin
      parent_open <= ~parent_end;
      if (parent_end)
        parent_number <= next_mark ? 8'd0 : parent_number + 8'd1;
      child_count <= next_mark ? 9'd0 : child_count + 9'd1;
      if (next_mark)
        tile_sequence <= tile_sequence + 13'd1;
    end
  end

  // READ AND MAP WRITE
  always_ff @(posedge clk) begin
    if (reset) begin
      fs_read <= 1'b0;
      map_write <= 1'b0;
    end
    else begin
      fs_read <= issue;
      map_write <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fs_read_slot <= parity;
      fs_read_address <= head_index;
      map_bank <= parity;
      map_address <= head_index;
      map_write_data <= {tile_sequence, head_offset, head_index, parent_number};
      read_first <= ~parent_open;
      read_end <= parent_end;
      read_tile_end <= next_mark;
      read_key <= head_key;
      read_offset <= head_offset;
    end
  end

  // Children count and bank are held from the last read until the next tile's last read.
  always_ff @(posedge clk) begin
    if (issue & next_mark) begin
      tile_children <= child_count + 9'd1;
      tile_bank <= parity;
    end
  end

  // TILE DONE
  // Sent a cycle after the last read and map write. A map read-out started by it then never meets that write.
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_gathered <= 1'b0;
      slot_release <= 2'b00;
    end
    else begin
      tile_gathered <= fs_read & read_tile_end;
      slot_release[0] <= fs_read & read_tile_end & ~fs_read_slot;
      slot_release[1] <= fs_read & read_tile_end & fs_read_slot;
    end
  end

  // READ DATA STAGE
  always_ff @(posedge clk) begin
    if (reset)
      data_valid <= 1'b0;
    else
      data_valid <= fs_read;
  end

  always_ff @(posedge clk) begin
    if (fs_read) begin
      data_first <= read_first;
      data_end <= read_end;
      data_tile_end <= read_tile_end;
      data_key <= read_key;
      data_offset <= read_offset;
    end
  end

  // FOLD STAGE
  always_ff @(posedge clk) begin
    if (reset)
      fold_valid <= 1'b0;
    else
      fold_valid <= data_valid;
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      fold_first <= data_first;
      fold_end <= data_end;
      fold_tile_end <= data_tile_end;
      fold_key <= data_key;
      fold_offset <= data_offset;
    end
  end

  // REDUCER COLUMNS
  spu_reduce_column #(
    .REDUCE_LANES(REDUCE_LANES)
  ) u_column_low (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .load_data (data_valid),
    .read_data (read_data_low),
    .fold      (fold_valid),
    .fold_first(fold_first),
    .maximum   (parent_feat[255:0])
  );

  spu_reduce_column #(
    .REDUCE_LANES(REDUCE_LANES)
  ) u_column_high (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .load_data (data_valid),
    .read_data (read_data_high),
    .fold      (fold_valid),
    .fold_first(fold_first),
    .maximum   (parent_feat[511:256])
  );

  // PARENT KEY AND MASK
  always_ff @(posedge clk) begin
    if (fold_valid) begin
      parent_key <= fold_key;
      parent_mask <= (fold_first ? 8'd0 : parent_mask) | (8'd1 << fold_offset);
    end
  end

  // PARENT VALID
  // With 32 lanes the upper channels settle a cycle after the lower ones, so the parent is presented a cycle later.
  if (REDUCE_LANES == 32) begin : g_parent_late
    logic end_pending;
    logic tile_end_pending;

    always_ff @(posedge clk) begin
      if (reset) begin
        end_pending <= 1'b0;
        tile_end_pending <= 1'b0;
        parent_valid <= 1'b0;
        parent_last <= 1'b0;
      end
      else begin
        end_pending <= fold_valid & fold_end;
        tile_end_pending <= fold_valid & fold_end & fold_tile_end;
        parent_valid <= end_pending;
        parent_last <= tile_end_pending;
      end
    end
  end
  else begin : g_parent_now
    always_ff @(posedge clk) begin
      if (reset) begin
        parent_valid <= 1'b0;
        parent_last <= 1'b0;
      end
      else begin
        parent_valid <= fold_valid & fold_end;
        parent_last <= fold_valid & fold_end & fold_tile_end;
      end
    end
  end

endmodule
