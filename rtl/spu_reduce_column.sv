// Running signed INT8 maximum over the children of a parent for 32 channels.
module spu_reduce_column #(
  parameter int REDUCE_LANES = 64
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         load_data,    // read data valid this cycle
  input  logic [255:0] read_data,
  input  logic         fold,         // fold the held child into the maximum
  input  logic         fold_first,   // held child starts a parent, held for both cycles with 32 lanes
  output logic [255:0] maximum
);

  logic         data_clk;
  logic [255:0] child_data;

  // CHILD DATA
  spu_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (load_data | reset),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    child_data <= read_data;
  end

  if (REDUCE_LANES == 32) begin : g_half_lanes

    // A child takes two steps through 16 lanes, channels 0-15 and then 16-31. The two accumulator halves
    // swap places at every step, so the lanes always work on the front half and need no select on it.
    logic         upper_pending;
    logic [127:0] lane_data;
    logic [127:0] lane_result;
    logic [127:0] maximum_front;
    logic [127:0] maximum_back;
    logic         maximum_clk;

    // SECOND STEP
    always_ff @(posedge clk) begin
      if (reset)
        upper_pending <= 1'b0;
      else
        upper_pending <= fold;
    end

    // LANES
    assign lane_data = upper_pending ? child_data[255:128] : child_data[127:0];

    for (genvar c = 0; c < 16; c++) begin : g_lane
      logic take_child;

      assign take_child = fold_first | ($signed(lane_data[8*c+:8]) > $signed(maximum_front[8*c+:8]));
      assign lane_result[8*c+:8] = take_child ? lane_data[8*c+:8] : maximum_front[8*c+:8];
    end

    // ACCUMULATOR
    spu_clock_gate u_maximum_gate (
      .clk        (clk),
      .enable     (fold | upper_pending | reset),
      .test_enable(scan_en),
      .gated_clk  (maximum_clk)
    );

    always_ff @(posedge maximum_clk) begin
      maximum_front <= maximum_back;
      maximum_back <= lane_result;
    end

    // After the second step the back half holds channels 16-31.
    assign maximum = {maximum_back, maximum_front};

    // A fold may not start while the second step of the last one is pending.
    always_ff @(posedge clk) begin
      if (fold)
        assert (!upper_pending);
    end

  end
  else begin : g_full_lanes

    logic [255:0] lane_result;
    logic         maximum_clk;

    // LANES
    for (genvar c = 0; c < 32; c++) begin : g_lane
      logic take_child;

      assign take_child = fold_first | ($signed(child_data[8*c+:8]) > $signed(maximum[8*c+:8]));
      assign lane_result[8*c+:8] = take_child ? child_data[8*c+:8] : maximum[8*c+:8];
    end

    // ACCUMULATOR
    spu_clock_gate u_maximum_gate (
      .clk        (clk),
      .enable     (fold | reset),
      .test_enable(scan_en),
      .gated_clk  (maximum_clk)
    );

    always_ff @(posedge maximum_clk) begin
      maximum <= lane_result;
    end

  end

endmodule
