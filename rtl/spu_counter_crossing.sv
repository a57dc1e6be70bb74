// Four-phase handshake that carries a snapshot of the core's counters to the ring.
module spu_counter_crossing (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] count_tiles,
  input  logic [31:0] count_children,
  input  logic [31:0] count_parents,
  input  logic [31:0] count_map_records,
  input  logic [31:0] count_input_stalls,
  input  logic [31:0] count_output_stalls,
  input  logic [31:0] count_errors,
  input  logic        ring_clk,
  input  logic        ring_reset,
  output logic [31:0] counter_tiles,
  output logic [31:0] counter_children,
  output logic [31:0] counter_parents,
  output logic [31:0] counter_map_records,
  output logic [31:0] counter_input_stalls,
  output logic [31:0] counter_output_stalls,
  output logic [31:0] counter_errors
);

  localparam int WIDTH = 7 * 32;

  logic [WIDTH-1:0] counts;
  logic [WIDTH-1:0] snapshot;
  logic [3:0]       settle_count;
  logic             settled;
  logic             load;
  logic             request;
  logic             acknowledge_sync;
  logic             request_sync;
  logic             acknowledge;
  logic             capture;
  logic [WIDTH-1:0] copies;
  logic             copies_valid;
  logic [WIDTH-1:0] copies_shown;

  // CORE SIDE
  assign counts = {count_errors, count_output_stalls, count_input_stalls, count_map_records, count_parents, count_children, count_tiles};

  // A core reset can cut a request short while the ring is still sampling it. The snapshot is held for 16 cycles
  // after the reset, long enough for the ring to capture such a request and for its acknowledge to return while
  // the ring clock period is at most 6.6 ns.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= 4'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign settled = &settle_count;

  spu_sync_bit u_acknowledge_sync (
    .clk(clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  assign load = settled & ~request & ~acknowledge_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      snapshot <= counts;
    end
  end

  // RING SIDE
  spu_sync_bit u_request_sync (
    .clk(ring_clk),
    .d  (request),
    .q  (request_sync)
  );

  assign capture = request_sync & ~acknowledge;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (capture) begin
      copies <= snapshot;
    end
  end

  // The copies have no reset, so that the snapshot reaches them through the load mux alone. A ring reset hides them until the next capture.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      copies_valid <= 1'b0;
    end else if (capture) begin
      copies_valid <= 1'b1;
    end
  end

  assign copies_shown = copies & {WIDTH{copies_valid}};

  // RING-SIDE COUNTERS
  assign counter_tiles = copies_shown[31:0];
  assign counter_children = copies_shown[63:32];
  assign counter_parents = copies_shown[95:64];
  assign counter_map_records = copies_shown[127:96];
  assign counter_input_stalls = copies_shown[159:128];
  assign counter_output_stalls = copies_shown[191:160];
  assign counter_errors = copies_shown[223:192];

endmodule
