// Output stage of a south-edge stream, paced by the port's ready through load enables only.
module spu_output_stage #(
  parameter int WIDTH = 553,
  parameter int DEPTH = 2
) (
  input  logic                       clk,
  input  logic                       reset_early,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  output logic [$clog2(DEPTH+1)-1:0] occupancy,    // entries in use, port register included
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [WIDTH-1:0]           out_data
);

  localparam int SKID_DEPTH = DEPTH - 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic                        skid_nonempty;
  logic                        pop;
  logic                        port_free;        // port register empty or transferring
  logic                        port_load;
  logic                        skid_write;
  logic [SKID_DEPTH-1:0]       entry_write;
  logic [WIDTH-1:0]            entry_data [SKID_DEPTH];
  logic [WIDTH-1:0]            skid_head;
  logic                        port_gate_enable;
  logic                        port_clk;

  // LOAD ENABLES
  // Only these terms see out_ready. Every data mux is selected by registered state, so the
  // late ready reaches the clock-gate enables and the small occupancy registers alone.
  assign skid_nonempty = occupancy > COUNT_WIDTH'(1);
  assign port_free = ~out_valid | out_ready;
  assign pop = out_valid & out_ready;
  assign port_load = port_free & (skid_nonempty | push);
  assign skid_write = push & (skid_nonempty | ~port_free);

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (reset_early | reset)
      out_valid <= 1'b0;
    else
      out_valid <= ~port_free | skid_nonempty | push;
  end

  always_ff @(posedge clk) begin
    if (reset)
      occupancy <= '0;
    else if (push & ~pop)
      occupancy <= occupancy + 1'b1;
    else if (pop & ~push)
      occupancy <= occupancy - 1'b1;
  end

  // SKID ENTRIES
  if (SKID_DEPTH == 1) begin : g_single
    assign entry_write[0] = skid_write;
    assign skid_head = entry_data[0];
  end
  else begin : g_ring
    localparam int POINTER_WIDTH = $clog2(SKID_DEPTH);
    localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(SKID_DEPTH - 1);

    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic                     skid_read;

    assign skid_read = skid_nonempty & port_free;

    always_ff @(posedge clk) begin
      if (reset)
        write_pointer <= '0;
      else if (skid_write & (write_pointer == LAST_ENTRY))
        write_pointer <= '0;
      else if (skid_write)
        write_pointer <= write_pointer + 1'b1;
    end

    always_ff @(posedge clk) begin
      if (reset)
        read_pointer <= '0;
      else if (skid_read & (read_pointer == LAST_ENTRY))
        read_pointer <= '0;
      else if (skid_read)
        read_pointer <= read_pointer + 1'b1;
    end

    for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_select
      assign entry_write[i] = skid_write & (write_pointer == POINTER_WIDTH'(i));
    end

    assign skid_head = entry_data[read_pointer];
  end

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_entry
    logic             entry_gate_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    assign entry_gate_enable = entry_write[i] | reset;

    spu_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_gate_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entry_data[i] = entry;
  end

  // PORT REGISTER
  assign port_gate_enable = port_load | reset;

  spu_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (port_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (reset)
      out_data <= '0;
    else if (skid_nonempty)
      out_data <= skid_head;
    else
      out_data <= push_data;
  end

  // CHECKS
  push_needs_room: assert property (
    @(posedge clk) disable iff ((reset_early | reset) !== 1'b0)
    push |-> (occupancy < COUNT_WIDTH'(DEPTH))
  );

endmodule
