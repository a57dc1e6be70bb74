// Parent output path with bypass, 64-entry output buffer and the par_ output stage.
module spu_parent_output (
  input  logic         clk,
  input  logic         reset_early,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         parent_valid,
  input  logic [31:0]  parent_key,
  input  logic [7:0]   parent_mask,
  input  logic         parent_last,
  input  logic [511:0] parent_feat,
  output logic         parent_space,

  output logic         par_valid,
  input  logic         par_ready,
  output logic [31:0]  par_coord,
  output logic [7:0]   par_mask,
  output logic [511:0] par_feat,
  output logic         par_last,

  output logic         event_parent,
  output logic         event_par_stall
);

  localparam int RECORD_WIDTH = 553;
  localparam int BUFFER_DEPTH = 64;
  localparam int STAGE_DEPTH = 2;

  // Parents that can still arrive after parent_space is computed: one in the cycle that computes
  // it, one while it is registered, four from issue to parent_valid in the gather, and one spare.
  localparam int LATE_PARENTS = 7;
  localparam logic [6:0] SPACE_LIMIT = 7'(BUFFER_DEPTH + STAGE_DEPTH - LATE_PARENTS);

  logic [RECORD_WIDTH-1:0] parent_record;
  logic [RECORD_WIDTH-1:0] buffer_record;
  logic [RECORD_WIDTH-1:0] stage_record;
  logic [RECORD_WIDTH-1:0] port_record;

  logic [6:0]   buffer_count;         // written and not yet taken by the stage
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;         // oldest parent not yet taken
  logic [5:0]   read_next;            // read_pointer + 1
  logic         read_pending;         // buffer read issued in the previous cycle
  logic         buffer_holding;       // buffer_count nonzero, selects the stage input
  logic [1:0]   stage_occupancy;
  logic         stage_room;
  logic         buffer_empty;
  logic         read_taken;
  logic         bypass;
  logic         buffer_write;
  logic         buffer_read;
  logic         buffer_enable;
  logic [5:0]   read_address;
  logic [5:0]   buffer_address;
  logic         stage_push;
  logic [6:0]   held_parents;
  logic         space_next;

  logic [255:0] feature_low_read;
  logic [255:0] feature_high_read;
  logic [27:0]  record_low_write;
  logic [27:0]  record_high_write;
  logic [27:0]  record_low_read;
  logic [27:0]  record_high_read;
  logic [14:0]  unused_record_bits;

  // ROUTING
  // A drain read is issued in every cycle without a write, even with the stage full. If the stage
  // still has no room when the data arrives, the data is dropped and the entry is read again,
  // so the port has no gap on the cycle after a stall ends.
  assign stage_room = stage_occupancy < 2'(STAGE_DEPTH);
  assign buffer_empty = buffer_count == 7'd0;
  assign read_taken = read_pending & stage_room;
  assign bypass = parent_valid & buffer_empty & stage_room;
  assign buffer_write = parent_valid & ~bypass;
  assign buffer_read = ~buffer_write & (buffer_count > 7'(read_taken));
  assign buffer_enable = buffer_write | buffer_read;
  assign read_address = read_taken ? read_next : read_pointer;
  assign buffer_address = buffer_write ? write_pointer : read_address;
  assign stage_push = read_taken | bypass;

  // BUFFER POINTERS
  always_ff @(posedge clk) begin
    if (reset)
      write_pointer <= '0;
    else if (buffer_write)
      write_pointer <= write_pointer + 1'b1;
  end

  // The incremented pointer is kept in a register, so no incrementer sits in the macro address path.
  always_ff @(posedge clk) begin
    if (reset)
      read_pointer <= '0;
    else if (read_taken)
      read_pointer <= read_next;
  end

  always_ff @(posedge clk) begin
    if (reset)
      read_next <= 6'd1;
    else if (read_taken)
      read_next <= read_next + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      buffer_count <= '0;
    else if (buffer_write & ~read_taken)
      buffer_count <= buffer_count + 1'b1;
    else if (read_taken & ~buffer_write)
      buffer_count <= buffer_count - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      read_pending <= 1'b0;
    else
      read_pending <= buffer_read;
  end

  // A register of its own for the 553-bit input select keeps that buffer tree off the control paths.
  always_ff @(posedge clk) begin
    if (reset)
      buffer_holding <= 1'b0;
    else
      buffer_holding <= buffer_write | (buffer_count > 7'(read_taken));
  end

  // GATHER HOLD
  // The gather is also held while the buffer has parents and the stage can take one, because
  // the buffer cannot be read in a cycle with a write.
  assign held_parents = buffer_count + 7'(stage_occupancy);
  assign space_next = (held_parents <= SPACE_LIMIT) & ~(~buffer_empty & stage_room);

  always_ff @(posedge clk) begin
    if (reset)
      parent_space <= 1'b0;
    else
      parent_space <= space_next;
  end

  // OUTPUT BUFFER
  assign record_low_write = parent_key[27:0];
  assign record_high_write = {15'd0, parent_last, parent_mask, parent_key[31:28]};

  spu_sram_64x256 u_feature_low (
    .clk         (clk),
    .chip_enable (buffer_enable),
    .write_enable(buffer_write),
    .address     (buffer_address),
    .write_data  (parent_feat[255:0]),
    .read_data   (feature_low_read)
  );

  spu_sram_64x256 u_feature_high (
    .clk         (clk),
    .chip_enable (buffer_enable),
    .write_enable(buffer_write),
    .address     (buffer_address),
    .write_data  (parent_feat[511:256]),
    .read_data   (feature_high_read)
  );

  spu_sram_64x28 u_record_low (
    .clk         (clk),
    .chip_enable (buffer_enable),
    .write_enable(buffer_write),
    .address     (buffer_address),
    .write_data  (record_low_write),
    .read_data   (record_low_read)
  );

  spu_sram_64x28 u_record_high (
    .clk         (clk),
    .chip_enable (buffer_enable),
    .write_enable(buffer_write),
    .address     (buffer_address),
    .write_data  (record_high_write),
    .read_data   (record_high_read)
  );

  assign unused_record_bits = record_high_read[27:13];

  // STAGE INPUT
  assign parent_record = {parent_last, parent_mask, parent_key, parent_feat};
  assign buffer_record = {record_high_read[12:0], record_low_read, feature_high_read, feature_low_read};
  assign stage_record = buffer_holding ? buffer_record : parent_record;

  // PORT STAGE
  spu_output_stage #(
    .WIDTH(RECORD_WIDTH),
    .DEPTH(STAGE_DEPTH)
  ) u_stage (
    .clk        (clk),
    .reset_early(reset_early),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (stage_push),
    .push_data  (stage_record),
    .occupancy  (stage_occupancy),
    .out_valid  (par_valid),
    .out_ready  (par_ready),
    .out_data   (port_record)
  );

  assign par_last = port_record[552];
  assign par_mask = port_record[551:544];
  assign par_coord = port_record[543:512];
  assign par_feat = port_record[511:0];

  // COUNTER EVENTS
  // Registered one cycle after the transfer so that par_ready ends at these flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      event_parent <= 1'b0;
      event_par_stall <= 1'b0;
    end
    else begin
      event_parent <= par_valid & par_ready;
      event_par_stall <= par_valid & ~par_ready;
    end
  end

  // CHECKS
  buffer_overflow: assert property (
    @(posedge clk) disable iff ((reset_early | reset) !== 1'b0)
    buffer_write |-> (buffer_count < 7'(BUFFER_DEPTH))
  );

endmodule
