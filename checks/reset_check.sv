`timescale 1ns/1ps

module spu_reset_check;

  localparam int RESET_CYCLES = 4;     // minimum pulse of either reset
  localparam int ACTED_EDGE = 2;       // port valid and ready registers are low from this edge on
  localparam int IDLE_CYCLES = 400;
  localparam int TILE_CHILDREN = 12;
  localparam int DRAIN_CYCLES = 1200;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         vox_valid = 1'b0;
  logic [31:0]  vox_coord = '0;
  logic [511:0] vox_feat = '0;
  logic         vox_last = 1'b0;
  logic         par_ready = 1'b0;
  logic         map_ready = 1'b0;
  wire          vox_ready;
  wire          par_valid;
  wire          par_last;
  wire          map_valid;
  wire          map_last;
  wire          ring_out_valid;

  spu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .vox_valid     (vox_valid),
    .vox_ready     (vox_ready),
    .vox_coord     (vox_coord),
    .vox_feat      (vox_feat),
    .vox_last      (vox_last),
    .par_valid     (par_valid),
    .par_ready     (par_ready),
    .par_coord     (),
    .par_mask      (),
    .par_feat      (),
    .par_last      (par_last),
    .map_valid     (map_valid),
    .map_ready     (map_ready),
    .map_data      (),
    .map_last      (map_last),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (1'b0),
    .ring_in_data  (16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  // CLOCKS
  always begin
    #0.445 clk = 1'b1;
    #0.444 clk = 1'b0;
  end

  always begin
    #2.0 ring_clk = ~ring_clk;
  end

  // RESETS
  // Both are low from the start. The ring reset ends after its own fourth edge, and the core reset
  // is held until the ring reset has acted, as the power-up rule of the specification requires.
  int core_edges = 0;
  int ring_edges = 0;

  always @(posedge clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  // The design's own assertions read an unknown reset until the synchroniser has flushed.
  initial begin
    $assertoff(0, dut);
    wait (core_edges > ACTED_EDGE);
    $asserton(0, dut);
  end

  initial begin
    wait (core_edges >= RESET_CYCLES && ring_edges >= RESET_CYCLES);
    @(negedge clk) rst_n = 1'b1;
  end

  initial begin
    wait (ring_edges == RESET_CYCLES);
    @(negedge ring_clk) ring_rst_n = 1'b1;
  end

  // OUTPUTS
  // Outputs are sampled mid-cycle, so a netlist's cells have settled.
  int unknown = 0;
  int parents = 0;
  int parent_lasts = 0;
  int records = 0;
  int record_lasts = 0;

  task automatic known(input logic value, input string name);
    if ($isunknown(value)) begin
      if (unknown < 10)
        $display("%0.3f ns: %s is %b", $realtime, name, value);
      unknown++;
    end
  endtask

  always @(negedge clk) begin
    if (core_edges > ACTED_EDGE) begin
      known(vox_ready, "vox_ready");
      known(par_valid, "par_valid");
      known(map_valid, "map_valid");
      if (par_valid === 1'b1)
        known(par_last, "par_last");
      if (map_valid === 1'b1)
        known(map_last, "map_last");
      parents += par_valid === 1'b1 && par_ready;
      parent_lasts += par_valid === 1'b1 && par_ready && par_last === 1'b1;
      records += map_valid === 1'b1 && map_ready;
      record_lasts += map_valid === 1'b1 && map_ready && map_last === 1'b1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges > ACTED_EDGE)
      known(ring_out_valid, "ring_out_valid");
  end

  // TILE
  // The readies stay low through the reset and the idle time, so a gated output group must take
  // the reset without a load.
  initial begin
    wait (rst_n && ring_rst_n);
    repeat (IDLE_CYCLES) @(negedge clk);
    par_ready = 1'b1;
    map_ready = 1'b1;
    for (int child = 0; child < TILE_CHILDREN; child++) begin
      vox_valid = 1'b1;
      vox_coord = $urandom();
      vox_feat = {16{$urandom()}};
      vox_last = child == TILE_CHILDREN - 1;
      while (vox_ready !== 1'b1 && core_edges < IDLE_CYCLES + DRAIN_CYCLES)
        @(negedge clk);
      @(negedge clk);
    end
    vox_valid = 1'b0;
    vox_last = 1'b0;
    repeat (DRAIN_CYCLES) @(negedge clk);

    // RESULT
    $display("%0d unknown control outputs, %0d of %0d map records, %0d parents, %0d and %0d last flags",
             unknown, records, TILE_CHILDREN, parents, record_lasts, parent_lasts);
    if (unknown != 0 || records != TILE_CHILDREN || parents == 0 || parents > TILE_CHILDREN
        || record_lasts != 1 || parent_lasts != 1)
      $error("RESET FAIL");
    else
      $display("RESET PASS");
    $finish;
  end

endmodule
