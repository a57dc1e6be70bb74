// Voxel input stage ahead of the run sorter and the feature slots.
module spu_ingest (
  input  logic         clk,
  input  logic         reset_early,
  input  logic         reset,
  input  logic         scan_en,

  // VOXEL STREAM
  input  logic         vox_valid,
  output logic         vox_ready,
  input  logic [31:0]  vox_coord,
  input  logic [511:0] vox_feat,
  input  logic         vox_last,

  // STRIDES
  input  logic [2:0]   stride,        // {z, y, x}, 1 = stride 2
  input  logic         stride_valid,

  // KEY RECORDS
  input  logic         sort_ready,
  output logic         rec_valid,
  output logic [31:0]  rec_key,
  output logic [7:0]   rec_index,
  output logic [2:0]   rec_offset,
  output logic         rec_last,

  // FEATURE WRITE
  output logic         fs_write,
  output logic         fs_slot,
  output logic [7:0]   fs_address,
  output logic [511:0] fs_data,

  // SLOTS
  input  logic [1:0]   slot_release,
  output logic [1:0]   slot_busy,

  // EVENTS
  output logic         event_child,
  output logic         event_tile,
  output logic         event_error,
  output logic         event_input_stall
);

  localparam int BEAT_WIDTH = 548;

  logic [BEAT_WIDTH-1:0] beat_in;
  logic [BEAT_WIDTH-1:0] head;
  logic                  head_valid;
  logic [2:0]            head_stride;
  logic                  head_last;
  logic [31:0]           head_coord;
  logic [511:0]          head_feat;

  logic [7:0]            child_index;   // index of the next beat
  logic                  parity;        // slot of the current tile
  logic [2:0]            tile_stride;
  logic                  record_held;
  logic                  tile_start;
  logic                  slot_free;
  logic                  advance;
  logic                  pop;
  logic                  close;
  logic [2:0]            stride_used;
  logic [10:0]           key_x;
  logic [10:0]           key_y;
  logic [9:0]            key_z;
  logic [2:0]            offset;
  logic [1:0]            slot_start;
  logic                  feature_clk;

  // INPUT BUFFER
  // Strides are stored with every beat and used from a tile's first beat only.
  assign beat_in = {stride, vox_last, vox_coord, vox_feat};

  spu_skid_buffer #(
    .WIDTH(BEAT_WIDTH)
  ) u_buffer (
    .clk        (clk),
    .reset_early(reset_early),
    .reset      (reset),
    .scan_en    (scan_en),
    .allow      (stride_valid),
    .in_valid   (vox_valid),
    .in_ready   (vox_ready),
    .in_data    (beat_in),
    .out_valid  (head_valid),
    .out_data   (head),
    .out_pop    (pop)
  );

  assign head_stride = head[547:545];
  assign head_last = head[544];
  assign head_coord = head[543:512];
  assign head_feat = head[511:0];

  // ADMISSION
  // A tile's first beat waits until the previous tile of the same parity has left its slot.
  assign tile_start = child_index == 8'd0;
  assign slot_free = ~slot_busy[parity] | slot_release[parity];
  assign advance = ~record_held | sort_ready;
  assign pop = head_valid & advance & (slot_free | ~tile_start);
  assign close = head_last | (child_index == 8'd255);
  assign slot_start[0] = pop & tile_start & ~parity;
  assign slot_start[1] = pop & tile_start & parity;

  // PARENT KEY AND OFFSET
  assign stride_used = tile_start ? head_stride : tile_stride;
  assign key_x = stride_used[0] ? {1'b0, head_coord[10:1]} : head_coord[10:0];
  assign key_y = stride_used[1] ? {1'b0, head_coord[21:12]} : head_coord[21:11];
  assign key_z = stride_used[2] ? {1'b0, head_coord[31:23]} : head_coord[31:22];
  assign offset = {head_coord[22] & stride_used[2], head_coord[11] & stride_used[1], head_coord[0] & stride_used[0]};

  // TILE STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      child_index <= 8'd0;
      parity <= 1'b0;
      record_held <= 1'b0;
      fs_write <= 1'b0;
      slot_busy <= 2'b00;
    end
    else begin
      record_held <= pop | (record_held & ~sort_ready);
      fs_write <= pop;
      slot_busy <= (slot_busy & ~slot_release) | slot_start;
      if (pop)
        child_index <= close ? 8'd0 : child_index + 8'd1;
      if (pop & close)
        parity <= ~parity;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & tile_start)
      tile_stride <= head_stride;
  end

  // RECORD AND WRITE ADDRESS
  always_ff @(posedge clk) begin
    if (pop) begin
      rec_key <= {key_z, key_y, key_x};
      rec_index <= child_index;
      rec_offset <= offset;
      rec_last <= close;
      fs_slot <= parity;
      fs_address <= child_index;
    end
  end

  assign rec_valid = record_held & sort_ready;

  // FEATURE DATA
  spu_clock_gate u_feature_gate (
    .clk        (clk),
    .enable     (pop | reset),
    .test_enable(scan_en),
    .gated_clk  (feature_clk)
  );

  always_ff @(posedge feature_clk) begin
    fs_data <= head_feat;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      event_child <= 1'b0;
      event_tile <= 1'b0;
      event_error <= 1'b0;
      event_input_stall <= 1'b0;
    end
    else begin
      event_child <= pop;
      event_tile <= pop & close;
      event_error <= pop & close & ~head_last;
      event_input_stall <= vox_valid & ~vox_ready;
    end
  end

endmodule
