// Event counters of the core, read through the ring.
module spu_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        event_tile,
  input  logic        event_child,
  input  logic        event_parent,
  input  logic        event_map,
  input  logic        event_input_stall,
  input  logic        event_output_stall,
  input  logic        event_error,
  output logic [31:0] count_tiles,
  output logic [31:0] count_children,
  output logic [31:0] count_parents,
  output logic [31:0] count_map_records,
  output logic [31:0] count_input_stalls,
  output logic [31:0] count_output_stalls,
  output logic [31:0] count_errors
);

  localparam int COUNTERS = 7;

  logic [COUNTERS-1:0]       events;
  logic [COUNTERS-1:0]       events_delayed;
  logic [COUNTERS-1:0][31:0] counts;

  assign events = {event_error, event_output_stall, event_input_stall, event_map, event_parent, event_child, event_tile};

  // The output stall event comes almost straight from par_ready and map_ready, so every event is registered before it counts.
  always_ff @(posedge clk) begin
    if (reset) begin
      events_delayed <= '0;
    end else begin
      events_delayed <= events;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (reset) begin
        counts[index] <= 32'd0;
      end else if (events_delayed[index]) begin
        counts[index] <= counts[index] + 32'd1;
      end
    end
  end

  assign count_tiles = counts[0];
  assign count_children = counts[1];
  assign count_parents = counts[2];
  assign count_map_records = counts[3];
  assign count_input_stalls = counts[4];
  assign count_output_stalls = counts[5];
  assign count_errors = counts[6];

endmodule
