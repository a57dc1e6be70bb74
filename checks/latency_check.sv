`timescale 1ns/1ps

module spu_latency_check;

  localparam int LIMIT = 6;
  localparam int FULL_TILES = 4;       // every child its own parent
  localparam int RANDOM_TILES = 24;
  localparam int TIMEOUT_CYCLES = 60000;

  typedef struct {
    logic [31:0] key;
    int          slot;
    int          last_child;
  } parent_t;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         vox_valid = 1'b0;
  logic [31:0]  vox_coord = '0;
  logic [511:0] vox_feat = '0;
  logic         vox_last = 1'b0;
  wire          vox_ready;
  wire          par_valid;
  wire  [31:0]  par_coord;

  spu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .vox_valid     (vox_valid),
    .vox_ready     (vox_ready),
    .vox_coord     (vox_coord),
    .vox_feat      (vox_feat),
    .vox_last      (vox_last),
    .par_valid     (par_valid),
    .par_ready     (1'b1),
    .par_coord     (par_coord),
    .par_mask      (),
    .par_feat      (),
    .par_last      (),
    .map_valid     (),
    .map_ready     (1'b1),
    .map_data      (),
    .map_last      (),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (1'b0),
    .ring_in_data  (16'd0),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  always begin
    #0.445 clk = 1'b1;
    #0.444 clk = 1'b0;
  end

  always begin
    #2.0 ring_clk = ~ring_clk;
  end

  // EDGES
  // Signals are sampled mid-cycle and counted at the edge that follows. A read counts at the edge
  // at which the slot's macros take its address, and a parent at the edge at which it transfers.
  int edges = 0;
  int read_edge [2][256];
  parent_t expected [$];
  int parents = 0;
  int worst = 0;
  int errors = 0;

  always @(posedge clk) begin
    edges++;
    if (edges > TIMEOUT_CYCLES) begin
      $error("LATENCY FAIL: %0d parents still expected after %0d cycles", expected.size(), edges);
      $finish;
    end
  end

  always @(negedge clk) begin
    if (dut.u_feature_slots.enable[0] && !dut.u_feature_slots.write_here[0])
      read_edge[0][dut.u_feature_slots.address[0]] = edges + 1;
    if (dut.u_feature_slots.enable[1] && !dut.u_feature_slots.write_here[1])
      read_edge[1][dut.u_feature_slots.address[1]] = edges + 1;
    if (par_valid === 1'b1) begin
      parent_t parent;
      int latency;

      if (expected.size() == 0) begin
        $display("parent %h left with none expected", par_coord);
        errors++;
      end
      else begin
        parent = expected.pop_front();
        latency = edges + 1 - read_edge[parent.slot][parent.last_child];
        if (par_coord !== parent.key) begin
          $display("parent %h left where %h was expected", par_coord, parent.key);
          errors++;
        end
        else if (latency < 1 || latency > LIMIT) begin
          if (latency > worst || latency < 1)
            $display("parent %h transferred %0d cycles after the slot took its last child's read address", parent.key, latency);
          errors++;
        end
        worst = latency > worst ? latency : worst;
        parents++;
      end
    end
  end

  // TILES
  // Strides are 2 on every axis after reset, so the parent key drops bit 0 of each field.
  function automatic logic [31:0] key_of(input logic [31:0] coord);
    return {1'b0, coord[31:23], 1'b0, coord[21:12], 1'b0, coord[10:1]};
  endfunction

  int tiles = 0;

  task automatic send_tile(input int children, input bit own_parents);
    int order [256];
    int last [logic [31:0]];

    foreach (order[i])
      order[i] = i;
    order.shuffle();
    for (int child = 0; child < children; child++) begin
      if (own_parents)
        vox_coord = {10'($urandom_range(1023)), 11'($urandom_range(2047)), order[child][9:0], 1'($urandom())};
      else
        vox_coord = {10'($urandom_range(7)), 11'($urandom_range(7)), 11'($urandom_range(7))};
      vox_feat = {16{$urandom()}};
      vox_last = child == children - 1;
      vox_valid = 1'b1;
      last[key_of(vox_coord)] = child;
      while (vox_ready !== 1'b1)
        @(negedge clk);
      @(negedge clk);
    end
    vox_valid = 1'b0;
    foreach (last[key])
      expected.push_back('{key, tiles % 2, last[key]});
    tiles++;
  endtask

  // The design's own assertions read an unknown reset until the synchroniser has flushed.
  initial begin
    $assertoff(0, dut);
    repeat (3) @(posedge clk);
    $asserton(0, dut);
  end

  initial begin
    repeat (4) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(negedge clk);
    repeat (FULL_TILES)
      send_tile(256, 1'b1);
    repeat (RANDOM_TILES)
      send_tile($urandom_range(256, 1), 1'b0);
    wait (expected.size() == 0);
    repeat (10) @(negedge clk);

    // RESULT
    $display("%0d parents of %0d tiles, %0d still expected", parents, tiles, expected.size());
    $display("FIGURE parent_latency_cycles %0d", worst);
    if (errors != 0 || expected.size() != 0 || parents == 0)
      $error("LATENCY FAIL");
    else
      $display("LATENCY PASS");
    $finish;
  end

endmodule
