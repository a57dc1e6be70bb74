// Register ring node that forwards flits and serves the packets addressed to it.
module spu_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset_early,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic [2:0]  stride_register,        // {z, y, x}, 1 = stride 2
  input  logic [31:0] counter_tiles,
  input  logic [31:0] counter_children,
  input  logic [31:0] counter_parents,
  input  logic [31:0] counter_map_records,
  input  logic [31:0] counter_input_stalls,
  input  logic [31:0] counter_output_stalls,
  input  logic [31:0] counter_errors
);

  // REGISTER MAP
  localparam logic [7:0] ADDRESS_STRIDE = 8'h00;
  localparam logic [7:0] ADDRESS_TILES = 8'h01;
  localparam logic [7:0] ADDRESS_CHILDREN = 8'h02;
  localparam logic [7:0] ADDRESS_PARENTS = 8'h03;
  localparam logic [7:0] ADDRESS_MAP_RECORDS = 8'h04;
  localparam logic [7:0] ADDRESS_INPUT_STALLS = 8'h05;
  localparam logic [7:0] ADDRESS_OUTPUT_STALLS = 8'h06;
  localparam logic [7:0] ADDRESS_ERRORS = 8'h07;
  localparam logic [2:0] STRIDE_RESET = 3'b111;  // stride 2 on every axis

  // FLIT POSITIONS
  localparam logic [1:0] FLIT_HEADER = 2'd0;
  localparam logic [1:0] FLIT_DATA_LOW = 2'd1;
  localparam logic [1:0] FLIT_DATA_HIGH = 2'd2;

  logic        accept;
  logic [1:0]  position;
  logic [3:0]  hop_count;
  logic        served;
  logic        for_node;
  logic [15:0] header_out;
  logic        packet_for_node;
  logic        packet_write;
  logic [7:0]  packet_address;
  logic        serve_read;
  logic        serve_write;
  logic [31:0] read_value;
  logic [15:0] read_high;
  logic [2:0]  write_low;

  // Flits are dropped from the cycle before the reset takes hold, so no valid flit leaves during a ring reset.
  assign accept = ring_in_valid & ~ring_reset_early & ~ring_reset;

  // FLIT POSITION
  always_ff @(posedge ring_clk) begin
    if (!accept) begin
      position <= FLIT_HEADER;
    end else if (position == FLIT_DATA_HIGH) begin
      position <= FLIT_HEADER;
    end else begin
      position <= position + 2'd1;
    end
  end

  // HEADER
  assign hop_count = ring_in_data[15:12];
  assign served = ring_in_data[11];
  assign for_node = ~served & (hop_count == 4'd0);

  always_comb begin
    header_out = ring_in_data;
    if (for_node) begin
      header_out[11] = 1'b1;
    end else if (!served) begin
      header_out[15:12] = hop_count - 4'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (position == FLIT_HEADER) begin
      packet_for_node <= for_node;
      packet_write <= ring_in_data[10];
      packet_address <= ring_in_data[7:0];
    end
  end

  // READ DATA
  always_comb begin
    case (packet_address)
      ADDRESS_STRIDE: read_value = {29'd0, stride_register};
      ADDRESS_TILES: read_value = counter_tiles;
      ADDRESS_CHILDREN: read_value = counter_children;
      ADDRESS_PARENTS: read_value = counter_parents;
      ADDRESS_MAP_RECORDS: read_value = counter_map_records;
      ADDRESS_INPUT_STALLS: read_value = counter_input_stalls;
      ADDRESS_OUTPUT_STALLS: read_value = counter_output_stalls;
      ADDRESS_ERRORS: read_value = counter_errors;
      default: read_value = 32'd0;
    endcase
  end

  assign serve_read = accept & packet_for_node & ~packet_write;

  // FLIT OUTPUT
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= accept;
  end

  always_ff @(posedge ring_clk) begin
    if (position == FLIT_HEADER) begin
      ring_out_data <= header_out;
    end else if (serve_read && position == FLIT_DATA_LOW) begin
      ring_out_data <= read_value[15:0];
    end else if (serve_read) begin
      ring_out_data <= read_high;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // The high half is taken in the same cycle as the low half, so a read never mixes two counter snapshots.
  always_ff @(posedge ring_clk) begin
    read_high <= read_value[31:16];
    write_low <= ring_in_data[2:0];
  end

  // STRIDE REGISTER
  assign serve_write = accept & packet_for_node & packet_write & (position == FLIT_DATA_HIGH) & (packet_address == ADDRESS_STRIDE);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      stride_register <= STRIDE_RESET;
    end else if (serve_write) begin
      stride_register <= write_low;
    end
  end

endmodule
