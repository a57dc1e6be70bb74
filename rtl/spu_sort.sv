// Sort subsystem: run sorter, key stores, sixteen leaves and the merge tree.
module spu_sort #(
  parameter int LEAF_DEPTH = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        rec_valid,
  input  logic [31:0] rec_key,
  input  logic [7:0]  rec_index,
  input  logic [2:0]  rec_offset,
  input  logic        rec_last,
  output logic        sort_ready,
  output logic        root_valid,
  output logic        root_mark,
  output logic [31:0] root_key,
  output logic [7:0]  root_index,
  output logic [2:0]  root_offset,
  input  logic        root_pop
);

  // WRITE-OUT AND TILE CLOSE
  logic        write_valid;
  logic        write_parity;
  logic [3:0]  write_run;
  logic [3:0]  write_position;
  logic [42:0] write_record;
  logic        tile_closed;

  // LEAF 15
  logic        last_write;
  logic [42:0] last_first_record;
  logic [42:0] last_second_record;
  logic [4:0]  last_length;
  logic        last_free;
  logic        bank_read;
  logic        bank_read_valid;
  logic [42:0] bank_read_record;

  // REFILL
  logic [14:0]       request;
  logic [14:0]       urgent;
  logic [14:0]       owed;
  logic [14:0]       leaf_parity;
  logic [14:0][3:0]  read_position;
  logic [14:0]       grant;
  logic [14:0]       refill_valid;
  logic [14:0][42:0] refill_record;

  // KEY STORES
  logic [1:0]       store_enable;
  logic [1:0]       store_write;
  logic [1:0][7:0]  store_address;
  logic [63:0]      store_write_data;
  logic [1:0][63:0] store_read_data;

  // TREE
  logic [15:0]       leaf_valid;
  logic [15:0]       leaf_mark;
  logic [15:0][42:0] leaf_record;
  logic [15:0]       leaf_pop;
  logic [42:0]       root_record;
  logic [7:0]        bottom_full;

  // RUN SORTER
  spu_run_sorter u_sorter (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .rec_valid         (rec_valid),
    .rec_key           (rec_key),
    .rec_index         (rec_index),
    .rec_offset        (rec_offset),
    .rec_last          (rec_last),
    .sort_ready        (sort_ready),
    .write_valid       (write_valid),
    .write_parity      (write_parity),
    .write_run         (write_run),
    .write_position    (write_position),
    .write_record      (write_record),
    .tile_closed       (tile_closed),
    .last_write        (last_write),
    .last_first_record (last_first_record),
    .last_second_record(last_second_record),
    .last_length       (last_length),
    .last_free         (last_free),
    .bank_read         (bank_read),
    .bank_read_valid   (bank_read_valid),
    .bank_read_record  (bank_read_record)
  );

  // KEY STORES
  spu_key_refill u_refill (
    .clk             (clk),
    .reset           (reset),
    .request         (request),
    .urgent          (urgent),
    .owed            (owed),
    .bottom_full     (bottom_full),
    .parity          (leaf_parity),
    .read_position   (read_position),
    .grant           (grant),
    .refill_valid    (refill_valid),
    .refill_record   (refill_record),
    .write_valid     (write_valid),
    .write_parity    (write_parity),
    .write_run       (write_run),
    .write_position  (write_position),
    .write_record    (write_record),
    .store_enable    (store_enable),
    .store_write     (store_write),
    .store_address   (store_address),
    .store_write_data(store_write_data),
    .store_read_data (store_read_data)
  );

  for (genvar store = 0; store < 2; store++) begin : g_store
    spu_sram_256x64 u_store (
      .clk         (clk),
      .chip_enable (store_enable[store]),
      .write_enable(store_write[store]),
      .address     (store_address[store]),
      .write_data  (store_write_data),
      .read_data   (store_read_data[store])
    );
  end

  // LEAVES
  for (genvar leaf = 0; leaf < 15; leaf++) begin : g_leaf
    spu_merge_leaf #(
      .LEAF (leaf),
      .DEPTH(LEAF_DEPTH)
    ) u_leaf (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .write_valid   (write_valid),
      .write_run     (write_run),
      .write_position(write_position),
      .write_record  (write_record),
      .tile_closed   (tile_closed),
      .request       (request[leaf]),
      .urgent        (urgent[leaf]),
      .owed          (owed[leaf]),
      .grant         (grant[leaf]),
      .refill_valid  (refill_valid[leaf]),
      .refill_record (refill_record[leaf]),
      .parity        (leaf_parity[leaf]),
      .read_position (read_position[leaf]),
      .head_valid    (leaf_valid[leaf]),
      .head_mark     (leaf_mark[leaf]),
      .head_record   (leaf_record[leaf]),
      .pop           (leaf_pop[leaf])
    );
  end

  spu_merge_bank_leaf #(
    .DEPTH(LEAF_DEPTH)
  ) u_bank_leaf (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .last_write        (last_write),
    .last_first_record (last_first_record),
    .last_second_record(last_second_record),
    .last_length       (last_length),
    .tile_closed       (tile_closed),
    .last_free         (last_free),
    .bank_read         (bank_read),
    .bank_read_valid   (bank_read_valid),
    .bank_read_record  (bank_read_record),
    .head_valid        (leaf_valid[15]),
    .head_mark         (leaf_mark[15]),
    .head_record       (leaf_record[15]),
    .pop               (leaf_pop[15])
  );

  // MERGE TREE
  spu_merge_tree u_tree (
    .clk        (clk),
    .reset      (reset),
    .leaf_valid (leaf_valid),
    .leaf_mark  (leaf_mark),
    .leaf_record(leaf_record),
    .leaf_pop   (leaf_pop),
    .root_valid (root_valid),
    .root_mark  (root_mark),
    .root_record(root_record),
    .root_pop   (root_pop),
    .bottom_full(bottom_full)
  );

  assign root_key = root_record[42:11];
  assign root_index = root_record[10:3];
  assign root_offset = root_record[2:0];

  // CHECKS
  // A new tile may start only after the gather has read every record of the tile two before it.
  logic       ingest_parity;
  logic       gather_parity;
  logic [1:0] tile_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      ingest_parity <= 1'b0;
      gather_parity <= 1'b0;
      tile_busy <= 2'b00;
    end
    else begin
      if (rec_valid & rec_last) begin
        ingest_parity <= ~ingest_parity;
      end
      if (root_pop & root_mark) begin
        gather_parity <= ~gather_parity;
      end
      for (int tile = 0; tile < 2; tile++) begin
        if (rec_valid & (rec_index == 8'd0) & (ingest_parity == 1'(tile))) begin
          tile_busy[tile] <= 1'b1;
        end
        else if (root_pop & root_mark & (gather_parity == 1'(tile))) begin
          tile_busy[tile] <= 1'b0;
        end
      end
    end
  end

  slot_free_at_start: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (rec_valid & (rec_index == 8'd0)) |-> ~tile_busy[ingest_parity]);

endmodule
