module spu_ingest_hold_proof (
  input logic         clk,
  input logic         rst_n,
  input logic         vox_valid,
  input logic [31:0]  vox_coord,
  input logic [511:0] vox_feat,
  input logic         vox_last,
  input logic         par_ready,
  input logic         map_ready,
  input logic         scan_en,
  input logic [2:0]   stride,
  input logic         stride_valid
);

  logic head_valid;
  logic record_held;
  logic slot_free;
  logic tile_start;
  logic sort_ready;
  logic [3:0] settle = 4'd0;

  spu dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .vox_valid               (vox_valid),
    .vox_ready               (),
    .vox_coord               (vox_coord),
    .vox_feat                (vox_feat),
    .vox_last                (vox_last),
    .par_valid               (),
    .par_ready               (par_ready),
    .par_coord               (),
    .par_mask                (),
    .par_feat                (),
    .par_last                (),
    .map_valid               (),
    .map_ready               (map_ready),
    .map_data                (),
    .map_last                (),
    .ring_clk                (1'b0),
    .ring_rst_n              (1'b0),
    .ring_in_valid           (1'b0),
    .ring_in_data            (16'd0),
    .ring_out_valid          (),
    .ring_out_data           (),
    .scan_en                 (scan_en),
    .scan_in                 (8'd0),
    .scan_out                (),
    .stride                  (stride),
    .stride_valid            (stride_valid),
    .sort_ready              (sort_ready),
    .\u_ingest.head_valid    (head_valid),
    .\u_ingest.record_held   (record_held),
    .\u_ingest.tile_start    (tile_start),
    .\u_ingest.slot_free     (slot_free)
  );

  // RESET
  // Every register starts at an arbitrary value, and rst_n is held low for the first six cycles,
  // after which it is free, so resets in mid-traffic are included.
  always @(posedge clk) begin
    if (settle != 4'd8)
      settle <= settle + 4'd1;
  end

  // PROPERTY
  // With record_held stuck at 1 in advance, the ingest differs from the RTL only in a cycle in
  // which record_held and sort_ready are both low, and a pop there needs a beat at the head and,
  // for a first beat, a free slot. While no such cycle comes, both take identical paths.
  always @* begin
    assume (!scan_en);
    if (settle < 4'd6)
      assume (!rst_n);
    if (settle == 4'd8)
      assert (!(head_valid && !record_held && !sort_ready && (slot_free || !tile_start)));
  end

endmodule
