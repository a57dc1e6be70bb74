// Map output path that reads each tile's map store in child order onto the map_ port.
module spu_map_output (
  input  logic        clk,
  input  logic        reset_early,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        map_write,
  input  logic        map_bank,
  input  logic [7:0]  map_address,
  input  logic [31:0] map_write_data,
  input  logic        tile_gathered,
  input  logic [8:0]  tile_children,
  input  logic        tile_bank,
  output logic [1:0]  map_bank_free,

  output logic        map_valid,
  input  logic        map_ready,
  output logic [31:0] map_data,
  output logic        map_last,

  output logic        event_map,
  output logic        event_map_stall
);

  localparam int STAGE_DEPTH = 3;

  logic [7:0]  gathered_last;        // last child index of the tile just gathered

  logic        reading;
  logic        read_bank;
  logic [7:0]  read_address;
  logic [7:0]  read_last;
  logic        queued;
  logic        queued_bank;
  logic [7:0]  queued_last;

  logic [1:0]  stage_occupancy;
  logic [2:0]  stage_claimed;
  logic        read_issue;
  logic        read_finish;
  logic        current_done;
  logic        read_pending;         // store read issued in the previous cycle
  logic        pending_bank;
  logic        pending_last;

  logic [1:0]  store_write;
  logic [1:0]  store_read;
  logic [1:0]  store_enable;
  logic [7:0]  store_address [2];
  logic [31:0] store_read_data [2];
  logic [32:0] stage_record;
  logic [32:0] port_record;
  logic [1:0]  bank_owned;

  // READ-OUT SEQUENCE
  // A read is issued only when the stage can hold it together with the read still in flight,
  // so read data is never dropped and the store is released right after its last read.
  assign gathered_last = 8'(tile_children - 9'd1);
  assign stage_claimed = 3'(stage_occupancy) + 3'(read_pending);
  assign read_issue = reading & (stage_claimed < 3'(STAGE_DEPTH));
  assign read_finish = read_issue & (read_address == read_last);
  assign current_done = ~reading | read_finish;

  always_ff @(posedge clk) begin
    if (reset)
      reading <= 1'b0;
    else if (current_done)
      reading <= queued | tile_gathered;
  end

  always_ff @(posedge clk) begin
    if (current_done & queued) begin
      read_bank <= queued_bank;
      read_last <= queued_last;
    end
    else if (current_done) begin
      read_bank <= tile_bank;
      read_last <= gathered_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | current_done)
      read_address <= '0;
    else if (read_issue)
      read_address <= read_address + 1'b1;
  end

  // TILE QUEUE
  always_ff @(posedge clk) begin
    if (reset)
      queued <= 1'b0;
    else if (current_done & queued)
      queued <= tile_gathered;
    else if (~current_done & tile_gathered)
      queued <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (tile_gathered) begin
      queued_bank <= tile_bank;
      queued_last <= gathered_last;
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (reset)
      read_pending <= 1'b0;
    else
      read_pending <= read_issue;
  end

  always_ff @(posedge clk) begin
    pending_bank <= read_bank;
    pending_last <= read_finish;
  end

  // STORE RELEASE
  // A store is held from tile_gathered until its last read, not from the first write, because the
  // gather checks the flag on every write of the tile that is filling the store.
  for (genvar bank = 0; bank < 2; bank++) begin : g_release
    always_ff @(posedge clk) begin
      if (reset)
        map_bank_free[bank] <= 1'b1;
      else if (tile_gathered & (tile_bank == bank[0]))
        map_bank_free[bank] <= 1'b0;
      else if (read_finish & (read_bank == bank[0]))
        map_bank_free[bank] <= 1'b1;
    end
  end

  // MAP STORES
  for (genvar bank = 0; bank < 2; bank++) begin : g_store
    assign store_write[bank] = map_write & (map_bank == bank[0]);
    assign store_read[bank] = read_issue & (read_bank == bank[0]);
    assign store_enable[bank] = store_write[bank] | store_read[bank];
    assign store_address[bank] = store_write[bank] ? map_address : read_address;

    spu_sram_256x32 u_store (
      .clk         (clk),
      .chip_enable (store_enable[bank]),
      .write_enable(store_write[bank]),
      .address     (store_address[bank]),
      .write_data  (map_write_data),
      .read_data   (store_read_data[bank])
    );
  end

  // PORT STAGE
  assign stage_record = {pending_last, store_read_data[pending_bank]};

  spu_output_stage #(
    .WIDTH(33),
    .DEPTH(STAGE_DEPTH)
  ) u_stage (
    .clk        (clk),
    .reset_early(reset_early),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (read_pending),
    .push_data  (stage_record),
    .occupancy  (stage_occupancy),
    .out_valid  (map_valid),
    .out_ready  (map_ready),
    .out_data   (port_record)
  );

  assign map_last = port_record[32];
  assign map_data = port_record[31:0];

  // COUNTER EVENTS
  // Registered one cycle after the transfer so that map_ready ends at these flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      event_map <= 1'b0;
      event_map_stall <= 1'b0;
    end
    else begin
      event_map <= map_valid & map_ready;
      event_map_stall <= map_valid & ~map_ready;
    end
  end

  // CHECKS
  assign bank_owned[0] = (reading & ~read_bank) | (queued & ~queued_bank);
  assign bank_owned[1] = (reading & read_bank) | (queued & queued_bank);

  store_single_port: assert property (
    @(posedge clk) disable iff ((reset_early | reset) !== 1'b0)
    !(map_write & read_issue & (map_bank == read_bank))
  );

  write_after_gathered: assert property (
    @(posedge clk) disable iff ((reset_early | reset) !== 1'b0)
    map_write |-> !bank_owned[map_bank]
  );

  gathered_while_owned: assert property (
    @(posedge clk) disable iff ((reset_early | reset) !== 1'b0)
    tile_gathered |-> !bank_owned[tile_bank]
  );

  queue_overflow: assert property (
    @(posedge clk) disable iff ((reset_early | reset) !== 1'b0)
    tile_gathered |-> !(queued & !current_done)
  );

  children_in_range: assert property (
    @(posedge clk) disable iff ((reset_early | reset) !== 1'b0)
    tile_gathered |-> (tile_children != 9'd0) && (tile_children <= 9'd256)
  );

endmodule
