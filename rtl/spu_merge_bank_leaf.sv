// Merge leaf for the last run of a tile, read from the sorter bank that holds it.
module spu_merge_bank_leaf #(
  parameter int DEPTH = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        last_write,        // last run moved into a bank
  input  logic [42:0] last_first_record,
  input  logic [42:0] last_second_record,
  input  logic [4:0]  last_length,       // 1 to 16 records
  input  logic        tile_closed,
  output logic        last_free,
  output logic        bank_read,
  input  logic        bank_read_valid,
  input  logic [42:0] bank_read_record,
  output logic        head_valid,
  output logic        head_mark,
  output logic [42:0] head_record,
  input  logic        pop
);

  logic [1:0] first_count;
  logic [3:0] bank_reads;

  // RUN SPLIT
  // The first two records go to the next-tile registers and the bank supplies the rest.
  assign first_count = (last_length == 5'd1) ? 2'd1 : 2'd2;
  assign bank_reads = (last_length > 5'd2) ? 4'(last_length - 5'd2) : 4'd0;

  // The bank has no other reader, so every request is granted at once.
  /* verilator lint_off PINCONNECTEMPTY */
  spu_sort_leaf_queue #(
    .DEPTH (DEPTH),
    .STAGED(2)
  ) u_queue (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .next_write_first    (last_write),
    .next_write_second   (last_write),
    .next_write_third    (1'b0),
    .next_first_record   (last_first_record),
    .next_second_record  (last_second_record),
    .next_third_record   (43'd0),
    .next_write_count    (first_count),
    .next_write_remaining(bank_reads),
    .tile_closed         (tile_closed),
    .next_free           (last_free),
    .request             (bank_read),
    .urgent              (),
    .owed                (),
    .grant               (bank_read),
    .refill_valid        (bank_read_valid),
    .refill_record       (bank_read_record),
    .remaining           (),
    .parity              (),
    .head_valid          (head_valid),
    .head_mark           (head_mark),
    .head_record         (head_record),
    .pop                 (pop)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
