// Sparse 3-D max-pooling and stride unit of the lidar NPU.
module spu #(
  parameter int REDUCE_LANES = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         vox_valid,
  output logic         vox_ready,
  input  logic [31:0]  vox_coord,
  input  logic [511:0] vox_feat,
  input  logic         vox_last,

  output logic         par_valid,
  input  logic         par_ready,
  output logic [31:0]  par_coord,
  output logic [7:0]   par_mask,
  output logic [511:0] par_feat,
  output logic         par_last,

  output logic         map_valid,
  input  logic         map_ready,
  output logic [31:0]  map_data,
  output logic         map_last,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_reset_early;
  logic core_reset;
  logic ring_reset_early;
  logic ring_reset;

  spu_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_early(core_reset_early),
    .reset      (core_reset)
  );

  spu_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .reset_early(ring_reset_early),
    .reset      (ring_reset)
  );

  // INGEST
  logic [2:0]   stride;
  logic         stride_valid;
  logic         sort_ready;
  logic         rec_valid;
  logic [31:0]  rec_key;
  logic [7:0]   rec_index;
  logic [2:0]   rec_offset;
  logic         rec_last;
  logic         fs_write;
  logic         fs_slot;
  logic [7:0]   fs_address;
  logic [511:0] fs_data;
  logic [1:0]   slot_release;
  logic [1:0]   slot_busy;
  logic         event_child;
  logic         event_tile;
  logic         event_error;
  logic         event_input_stall;

  spu_ingest u_ingest (
    .clk              (clk),
    .reset_early      (core_reset_early),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .vox_valid        (vox_valid),
    .vox_ready        (vox_ready),
    .vox_coord        (vox_coord),
    .vox_feat         (vox_feat),
    .vox_last         (vox_last),
    .stride           (stride),
    .stride_valid     (stride_valid),
    .sort_ready       (sort_ready),
    .rec_valid        (rec_valid),
    .rec_key          (rec_key),
    .rec_index        (rec_index),
    .rec_offset       (rec_offset),
    .rec_last         (rec_last),
    .fs_write         (fs_write),
    .fs_slot          (fs_slot),
    .fs_address       (fs_address),
    .fs_data          (fs_data),
    .slot_release     (slot_release),
    .slot_busy        (slot_busy),
    .event_child      (event_child),
    .event_tile       (event_tile),
    .event_error      (event_error),
    .event_input_stall(event_input_stall)
  );

  // FEATURE SLOTS
  logic         fs_read;
  logic         fs_read_slot;
  logic [7:0]   fs_read_address;
  logic [255:0] read_data_low;
  logic [255:0] read_data_high;

  spu_feature_slots u_feature_slots (
    .clk            (clk),
    .fs_write       (fs_write),
    .fs_slot        (fs_slot),
    .fs_address     (fs_address),
    .fs_data        (fs_data),
    .fs_read        (fs_read),
    .fs_read_slot   (fs_read_slot),
    .fs_read_address(fs_read_address),
    .read_data_low  (read_data_low),
    .read_data_high (read_data_high)
  );

  // RUN SORTER AND MERGE TREE
  logic        root_valid;
  logic        root_mark;
  logic [31:0] root_key;
  logic [7:0]  root_index;
  logic [2:0]  root_offset;
  logic        root_pop;

  spu_sort u_sort (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .rec_valid  (rec_valid),
    .rec_key    (rec_key),
    .rec_index  (rec_index),
    .rec_offset (rec_offset),
    .rec_last   (rec_last),
    .sort_ready (sort_ready),
    .root_valid (root_valid),
    .root_mark  (root_mark),
    .root_key   (root_key),
    .root_index (root_index),
    .root_offset(root_offset),
    .root_pop   (root_pop)
  );

  // GATHER AND REDUCE
  logic [1:0]   map_bank_free;
  logic         map_write;
  logic         map_bank;
  logic [7:0]   map_address;
  logic [31:0]  map_write_data;
  logic         tile_gathered;
  logic [8:0]   tile_children;
  logic         tile_bank;
  logic         parent_space;
  logic         parent_valid;
  logic [31:0]  parent_key;
  logic [7:0]   parent_mask;
  logic         parent_last;
  logic [511:0] parent_feat;

  spu_gather #(
    .REDUCE_LANES(REDUCE_LANES)
  ) u_gather (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .root_valid     (root_valid),
    .root_mark      (root_mark),
    .root_key       (root_key),
    .root_index     (root_index),
    .root_offset    (root_offset),
    .root_pop       (root_pop),
    .fs_read        (fs_read),
    .fs_read_slot   (fs_read_slot),
    .fs_read_address(fs_read_address),
    .read_data_low  (read_data_low),
    .read_data_high (read_data_high),
    .map_bank_free  (map_bank_free),
    .map_write      (map_write),
    .map_bank       (map_bank),
    .map_address    (map_address),
    .map_write_data (map_write_data),
    .slot_release   (slot_release),
    .tile_gathered  (tile_gathered),
    .tile_children  (tile_children),
    .tile_bank      (tile_bank),
    .parent_space   (parent_space),
    .parent_valid   (parent_valid),
    .parent_key     (parent_key),
    .parent_mask    (parent_mask),
    .parent_last    (parent_last),
    .parent_feat    (parent_feat)
  );

  // PARENT OUTPUT
  logic event_parent;
  logic event_par_stall;

  spu_parent_output u_parent_output (
    .clk            (clk),
    .reset_early    (core_reset_early),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .parent_valid   (parent_valid),
    .parent_key     (parent_key),
    .parent_mask    (parent_mask),
    .parent_last    (parent_last),
    .parent_feat    (parent_feat),
    .parent_space   (parent_space),
    .par_valid      (par_valid),
    .par_ready      (par_ready),
    .par_coord      (par_coord),
    .par_mask       (par_mask),
    .par_feat       (par_feat),
    .par_last       (par_last),
    .event_parent   (event_parent),
    .event_par_stall(event_par_stall)
  );

  // MAP OUTPUT
  logic event_map;
  logic event_map_stall;

  spu_map_output u_map_output (
    .clk            (clk),
    .reset_early    (core_reset_early),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .map_write      (map_write),
    .map_bank       (map_bank),
    .map_address    (map_address),
    .map_write_data (map_write_data),
    .tile_gathered  (tile_gathered),
    .tile_children  (tile_children),
    .tile_bank      (tile_bank),
    .map_bank_free  (map_bank_free),
    .map_valid      (map_valid),
    .map_ready      (map_ready),
    .map_data       (map_data),
    .map_last       (map_last),
    .event_map      (event_map),
    .event_map_stall(event_map_stall)
  );

  // COUNTERS
  logic [31:0] count_tiles;
  logic [31:0] count_children;
  logic [31:0] count_parents;
  logic [31:0] count_map_records;
  logic [31:0] count_input_stalls;
  logic [31:0] count_output_stalls;
  logic [31:0] count_errors;

  spu_counters u_counters (
    .clk                (clk),
    .reset              (core_reset),
    .event_tile         (event_tile),
    .event_child        (event_child),
    .event_parent       (event_parent),
    .event_map          (event_map),
    .event_input_stall  (event_input_stall),
    .event_output_stall (event_par_stall | event_map_stall),
    .event_error        (event_error),
    .count_tiles        (count_tiles),
    .count_children     (count_children),
    .count_parents      (count_parents),
    .count_map_records  (count_map_records),
    .count_input_stalls (count_input_stalls),
    .count_output_stalls(count_output_stalls),
    .count_errors       (count_errors)
  );

  // CROSSINGS
  logic [2:0]  stride_register;
  logic [31:0] counter_tiles;
  logic [31:0] counter_children;
  logic [31:0] counter_parents;
  logic [31:0] counter_map_records;
  logic [31:0] counter_input_stalls;
  logic [31:0] counter_output_stalls;
  logic [31:0] counter_errors;

  spu_stride_crossing u_stride_crossing (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .stride_register(stride_register),
    .clk            (clk),
    .reset          (core_reset),
    .stride         (stride),
    .stride_valid   (stride_valid)
  );

  spu_counter_crossing u_counter_crossing (
    .clk                  (clk),
    .reset                (core_reset),
    .count_tiles          (count_tiles),
    .count_children       (count_children),
    .count_parents        (count_parents),
    .count_map_records    (count_map_records),
    .count_input_stalls   (count_input_stalls),
    .count_output_stalls  (count_output_stalls),
    .count_errors         (count_errors),
    .ring_clk             (ring_clk),
    .ring_reset           (ring_reset),
    .counter_tiles        (counter_tiles),
    .counter_children     (counter_children),
    .counter_parents      (counter_parents),
    .counter_map_records  (counter_map_records),
    .counter_input_stalls (counter_input_stalls),
    .counter_output_stalls(counter_output_stalls),
    .counter_errors       (counter_errors)
  );

  // RING NODE
  spu_ring_node u_ring_node (
    .ring_clk             (ring_clk),
    .ring_reset_early     (ring_reset_early),
    .ring_reset           (ring_reset),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .stride_register      (stride_register),
    .counter_tiles        (counter_tiles),
    .counter_children     (counter_children),
    .counter_parents      (counter_parents),
    .counter_map_records  (counter_map_records),
    .counter_input_stalls (counter_input_stalls),
    .counter_output_stalls(counter_output_stalls),
    .counter_errors       (counter_errors)
  );

  // SCAN
  // The chains are stitched after placement; until then the outputs are tied low.
  assign scan_out = 8'd0;

endmodule
