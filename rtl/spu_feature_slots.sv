// Two feature slots, each held in a low and a high channel-half memory.
module spu_feature_slots (
  input  logic         clk,

  // WRITE PORT
  input  logic         fs_write,
  input  logic         fs_slot,
  input  logic [7:0]   fs_address,
  input  logic [511:0] fs_data,

  // READ PORT
  input  logic         fs_read,
  input  logic         fs_read_slot,
  input  logic [7:0]   fs_read_address,
  output logic [255:0] read_data_low,
  output logic [255:0] read_data_high
);

  logic [1:0]   write_here;
  logic [1:0]   read_here;
  logic [1:0]   enable;
  logic [7:0]   address [2];
  logic [255:0] slot_low_data [2];
  logic [255:0] slot_high_data [2];
  logic         read_slot_last;

  // PORT STEERING
  for (genvar s = 0; s < 2; s++) begin : g_steer
    assign write_here[s] = fs_write & (fs_slot == 1'(s));
    assign read_here[s] = fs_read & (fs_read_slot == 1'(s));
    assign enable[s] = write_here[s] | read_here[s];
    assign address[s] = write_here[s] ? fs_address : fs_read_address;
  end

  // SLOT 0
  spu_sram_256x256 u_slot0_low (
    .clk         (clk),
    .chip_enable (enable[0]),
    .write_enable(write_here[0]),
    .address     (address[0]),
    .write_data  (fs_data[255:0]),
    .read_data   (slot_low_data[0])
  );

  spu_sram_256x256 u_slot0_high (
    .clk         (clk),
    .chip_enable (enable[0]),
    .write_enable(write_here[0]),
    .address     (address[0]),
    .write_data  (fs_data[511:256]),
    .read_data   (slot_high_data[0])
  );

  // SLOT 1
  spu_sram_256x256 u_slot1_low (
    .clk         (clk),
    .chip_enable (enable[1]),
    .write_enable(write_here[1]),
    .address     (address[1]),
    .write_data  (fs_data[255:0]),
    .read_data   (slot_low_data[1])
  );

  spu_sram_256x256 u_slot1_high (
    .clk         (clk),
    .chip_enable (enable[1]),
    .write_enable(write_here[1]),
    .address     (address[1]),
    .write_data  (fs_data[511:256]),
    .read_data   (slot_high_data[1])
  );

  // READ DATA
  always_ff @(posedge clk) begin
    if (fs_read)
      read_slot_last <= fs_read_slot;
  end

  assign read_data_low = read_slot_last ? slot_low_data[1] : slot_low_data[0];
  assign read_data_high = read_slot_last ? slot_high_data[1] : slot_high_data[0];

  // INTERLOCK
  // Ingest and gather never meet on one slot, because a tile starts only in a released slot.
  always_ff @(posedge clk) begin
    if (fs_write & fs_read)
      assert (fs_slot != fs_read_slot);
  end

endmodule
