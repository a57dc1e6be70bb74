// One spu between registers on a few ports of each group, as the NPU instantiates it.
module spu_wrapper (
  clk,
  ring_clk,
  scan_en,
  data_in,
  data_out
);
  input clk;
  input ring_clk;
  input scan_en;
  input [15:0] data_in;
  output [16:0] data_out;

  wire rst_n;
  wire vox_valid;
  wire vox_ready;
  wire vox_last;
  wire par_valid;
  wire par_ready;
  wire par_last;
  wire map_valid;
  wire map_ready;
  wire map_last;
  wire ring_rst_n;
  wire ring_in_valid;
  wire ring_out_valid;
  wire [31:0] vox_coord;
  wire [511:0] vox_feat;
  wire [31:0] par_coord;
  wire [7:0] par_mask;
  wire [511:0] par_feat;
  wire [31:0] map_data;
  wire [15:0] ring_in_data;
  wire [15:0] ring_out_data;
  wire [7:0] scan_in;
  wire [7:0] scan_out;

  // INPUT REGISTERS
  DFFHQNx1_ASAP7_75t_L in_rst_n (.CLK(clk), .D(data_in[0]), .QN(rst_n));
  DFFHQNx1_ASAP7_75t_L in_vox_valid (.CLK(clk), .D(data_in[1]), .QN(vox_valid));
  DFFHQNx1_ASAP7_75t_L in_vox_coord_17 (.CLK(clk), .D(data_in[2]), .QN(vox_coord[17]));
  DFFHQNx1_ASAP7_75t_L in_vox_feat_0 (.CLK(clk), .D(data_in[3]), .QN(vox_feat[0]));
  DFFHQNx1_ASAP7_75t_L in_vox_feat_300 (.CLK(clk), .D(data_in[4]), .QN(vox_feat[300]));
  DFFHQNx1_ASAP7_75t_L in_vox_feat_511 (.CLK(clk), .D(data_in[5]), .QN(vox_feat[511]));
  DFFHQNx1_ASAP7_75t_L in_vox_last (.CLK(clk), .D(data_in[6]), .QN(vox_last));
  DFFHQNx1_ASAP7_75t_L in_par_ready (.CLK(clk), .D(data_in[7]), .QN(par_ready));
  DFFHQNx1_ASAP7_75t_L in_map_ready (.CLK(clk), .D(data_in[8]), .QN(map_ready));
  DFFHQNx1_ASAP7_75t_L in_ring_rst_n (.CLK(ring_clk), .D(data_in[9]), .QN(ring_rst_n));
  DFFHQNx1_ASAP7_75t_L in_ring_in_valid (.CLK(ring_clk), .D(data_in[10]), .QN(ring_in_valid));
  DFFHQNx1_ASAP7_75t_L in_ring_in_data_0 (.CLK(ring_clk), .D(data_in[11]), .QN(ring_in_data[0]));
  DFFHQNx1_ASAP7_75t_L in_ring_in_data_15 (.CLK(ring_clk), .D(data_in[12]), .QN(ring_in_data[15]));
  DFFHQNx1_ASAP7_75t_L in_scan_in_0 (.CLK(clk), .D(data_in[13]), .QN(scan_in[0]));
  DFFHQNx1_ASAP7_75t_L in_scan_in_4 (.CLK(clk), .D(data_in[14]), .QN(scan_in[4]));
  DFFHQNx1_ASAP7_75t_L in_scan_in_7 (.CLK(ring_clk), .D(data_in[15]), .QN(scan_in[7]));

  // BLOCK
  spu u_spu (
    .clk(clk),
    .rst_n(rst_n),
    .vox_valid(vox_valid),
    .vox_ready(vox_ready),
    .vox_coord(vox_coord),
    .vox_feat(vox_feat),
    .vox_last(vox_last),
    .par_valid(par_valid),
    .par_ready(par_ready),
    .par_coord(par_coord),
    .par_mask(par_mask),
    .par_feat(par_feat),
    .par_last(par_last),
    .map_valid(map_valid),
    .map_ready(map_ready),
    .map_data(map_data),
    .map_last(map_last),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // OUTPUT REGISTERS
  DFFHQNx1_ASAP7_75t_L out_vox_ready (.CLK(clk), .D(vox_ready), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_L out_par_valid (.CLK(clk), .D(par_valid), .QN(data_out[1]));
  DFFHQNx1_ASAP7_75t_L out_par_coord_9 (.CLK(clk), .D(par_coord[9]), .QN(data_out[2]));
  DFFHQNx1_ASAP7_75t_L out_par_mask_3 (.CLK(clk), .D(par_mask[3]), .QN(data_out[3]));
  DFFHQNx1_ASAP7_75t_L out_par_feat_0 (.CLK(clk), .D(par_feat[0]), .QN(data_out[4]));
  DFFHQNx1_ASAP7_75t_L out_par_feat_400 (.CLK(clk), .D(par_feat[400]), .QN(data_out[5]));
  DFFHQNx1_ASAP7_75t_L out_par_last (.CLK(clk), .D(par_last), .QN(data_out[6]));
  DFFHQNx1_ASAP7_75t_L out_map_valid (.CLK(clk), .D(map_valid), .QN(data_out[7]));
  DFFHQNx1_ASAP7_75t_L out_map_data_0 (.CLK(clk), .D(map_data[0]), .QN(data_out[8]));
  DFFHQNx1_ASAP7_75t_L out_map_data_31 (.CLK(clk), .D(map_data[31]), .QN(data_out[9]));
  DFFHQNx1_ASAP7_75t_L out_map_last (.CLK(clk), .D(map_last), .QN(data_out[10]));
  DFFHQNx1_ASAP7_75t_L out_ring_out_valid (.CLK(ring_clk), .D(ring_out_valid), .QN(data_out[11]));
  DFFHQNx1_ASAP7_75t_L out_ring_out_data_0 (.CLK(ring_clk), .D(ring_out_data[0]), .QN(data_out[12]));
  DFFHQNx1_ASAP7_75t_L out_ring_out_data_15 (.CLK(ring_clk), .D(ring_out_data[15]), .QN(data_out[13]));
  DFFHQNx1_ASAP7_75t_L out_scan_out_0 (.CLK(clk), .D(scan_out[0]), .QN(data_out[14]));
  DFFHQNx1_ASAP7_75t_L out_scan_out_4 (.CLK(clk), .D(scan_out[4]), .QN(data_out[15]));
  DFFHQNx1_ASAP7_75t_L out_scan_out_7 (.CLK(clk), .D(scan_out[7]), .QN(data_out[16]));
endmodule
