// Merge tree of fifteen two-input nodes in four levels over sixteen leaves.
module spu_merge_tree (
  input  logic              clk,
  input  logic              reset,
  input  logic [15:0]       leaf_valid,
  input  logic [15:0]       leaf_mark,
  input  logic [15:0][42:0] leaf_record,
  output logic [15:0]       leaf_pop,
  output logic              root_valid,
  output logic              root_mark,
  output logic [42:0]       root_record,
  input  logic              root_pop,
  output logic [7:0]        bottom_full      // nodes 7 to 14, above leaf pairs
);

  // Heads 0 to 14 are node outputs in heap order and heads 15 to 30 are the leaves.
  logic [30:0]       head_valid;
  logic [30:0]       head_mark;
  logic [30:0][42:0] head_record;
  logic [30:0]       head_pop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0]       node_full;       // only the bottom level is read
  /* verilator lint_on UNUSEDSIGNAL */

  // LEAVES AND ROOT
  assign head_valid[30:15] = leaf_valid;
  assign head_mark[30:15] = leaf_mark;
  assign head_record[30:15] = leaf_record;
  assign leaf_pop = head_pop[30:15];

  assign root_valid = head_valid[0];
  assign root_mark = head_mark[0];
  assign root_record = head_record[0];
  assign head_pop[0] = root_pop;
  assign bottom_full = node_full[14:7];

  // NODES
  for (genvar node = 0; node < 15; node++) begin : g_node
    spu_merge_node u_node (
      .clk         (clk),
      .reset       (reset),
      .left_valid  (head_valid[2 * node + 1]),
      .left_mark   (head_mark[2 * node + 1]),
      .left_record (head_record[2 * node + 1]),
      .left_pop    (head_pop[2 * node + 1]),
      .right_valid (head_valid[2 * node + 2]),
      .right_mark  (head_mark[2 * node + 2]),
      .right_record(head_record[2 * node + 2]),
      .right_pop   (head_pop[2 * node + 2]),
      .out_valid   (head_valid[node]),
      .out_mark    (head_mark[node]),
      .out_record  (head_record[node]),
      .out_pop     (head_pop[node]),
      .out_full    (node_full[node])
    );
  end

endmodule
