// Bank of sixteen sorted records, loaded whole from the collect array and read one a cycle.
module spu_sort_bank (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              load,
  input  logic [15:0][42:0] load_records,
  input  logic [3:0]        read_position,
  output logic [42:0]       read_record
);

  logic [15:0][42:0] records;
  logic              bank_clock;

  spu_clock_gate u_gate (
    .clk        (clk),
    .enable     (load | reset),
    .test_enable(scan_en),
    .gated_clk  (bank_clock)
  );

  always_ff @(posedge bank_clock) begin
    if (load) begin
      records <= load_records;
    end
  end

  assign read_record = records[read_position];

endmodule
