// Merge leaf for one run of a tile, refilled from the key store of the tile.
module spu_merge_leaf #(
  parameter int LEAF  = 0,
  parameter int DEPTH = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write_valid,      // run write-out to the key store
  input  logic [3:0]  write_run,
  input  logic [3:0]  write_position,
  input  logic [42:0] write_record,
  input  logic        tile_closed,
  output logic        request,
  output logic        urgent,
  output logic        owed,
  input  logic        grant,
  input  logic        refill_valid,
  input  logic [42:0] refill_record,
  output logic        parity,           // key store of the current tile
  output logic [3:0]  read_position,
  output logic        head_valid,
  output logic        head_mark,
  output logic [42:0] head_record,
  input  logic        pop
);

  logic       own_run;
  logic [3:0] remaining;

  // NEXT-TILE RECORDS
  // The first three records of the run are caught on their way to the key store, so that the leaf
  // starts the tile full and the key store serves only the records that follow.
  assign own_run = write_valid & (write_run == 4'(LEAF));

  // READ ADDRESS
  // Positions 3 to 15 are read while remaining counts 13 down to 1.
  assign read_position = 4'd0 - remaining;

  /* verilator lint_off PINCONNECTEMPTY */
  spu_sort_leaf_queue #(
    .DEPTH (DEPTH),
    .STAGED(3),
    .RUN   (LEAF)
  ) u_queue (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .next_write_first    (own_run & (write_position == 4'd0)),
    .next_write_second   (own_run & (write_position == 4'd1)),
    .next_write_third    (own_run & (write_position == 4'd2)),
    .next_first_record   (write_record),
    .next_second_record  (write_record),
    .next_third_record   (write_record),
    .next_write_count    (2'd3),
    .next_write_remaining(4'd13),
    .tile_closed         (tile_closed),
    .next_free           (),
    .request             (request),
    .urgent              (urgent),
    .owed                (owed),
    .grant               (grant),
    .refill_valid        (refill_valid),
    .refill_record       (refill_record),
    .remaining           (remaining),
    .parity              (parity),
    .head_valid          (head_valid),
    .head_mark           (head_mark),
    .head_record         (head_record),
    .pop                 (pop)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
