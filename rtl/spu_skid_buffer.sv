// Two-entry input buffer behind a registered ready.
module spu_skid_buffer #(
  parameter int WIDTH = 548
) (
  input  logic             clk,
  input  logic             reset_early,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             allow,      // ready may rise
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic [1:0]       entry_valid;
  logic [1:0]       entry_load;
  logic [1:0]       entry_clk;
  logic [WIDTH-1:0] entry0_data;
  logic [WIDTH-1:0] entry1_data;
  logic             write_pointer;
  logic             read_pointer;
  logic             push;
  logic             full_next;

  // TRANSFER
  assign push = in_valid & in_ready;
  assign entry_load[0] = push & ~write_pointer;
  assign entry_load[1] = push & write_pointer;

  // Ready is high only with an entry free, so a push never meets a full buffer.
  assign full_next = ~out_pop & ((entry_valid[0] & entry_valid[1]) | ((entry_valid[0] | entry_valid[1]) & push));

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end
    else begin
      if (push)
        write_pointer <= ~write_pointer;
      if (out_pop)
        read_pointer <= ~read_pointer;
      entry_valid[0] <= entry_load[0] | (entry_valid[0] & ~(out_pop & ~read_pointer));
      entry_valid[1] <= entry_load[1] | (entry_valid[1] & ~(out_pop & read_pointer));
    end
  end

  // READY
  // Cleared on the early reset as well, so no beat is taken in the first cycle of the reset.
  always_ff @(posedge clk) begin
    if (reset_early | reset)
      in_ready <= 1'b0;
    else
      in_ready <= allow & ~full_next;
  end

  // ENTRIES
  spu_clock_gate u_entry0_gate (
    .clk        (clk),
    .enable     (entry_load[0] | reset),
    .test_enable(scan_en),
    .gated_clk  (entry_clk[0])
  );

  spu_clock_gate u_entry1_gate (
    .clk        (clk),
    .enable     (entry_load[1] | reset),
    .test_enable(scan_en),
    .gated_clk  (entry_clk[1])
  );

  always_ff @(posedge entry_clk[0]) begin
    entry0_data <= in_data;
  end

  always_ff @(posedge entry_clk[1]) begin
    entry1_data <= in_data;
  end

  // HEAD
  assign out_valid = entry_valid[0] | entry_valid[1];
  assign out_data = read_pointer ? entry1_data : entry0_data;

endmodule
