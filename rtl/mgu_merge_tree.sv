// Merge tree

module mgu_merge_tree (
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              restart,
  input  logic [2:0]        op,

  input  logic [3:0]        list_valid,
  input  logic [3:0][31:0]  list_data,
  input  logic [3:0][32:0]  list_floor,
  output logic [3:0]        list_ready,

  output logic              root_valid,
  output logic [31:0]       root_data,
  output logic [32:0]       root_floor,
  input  logic              root_ready,

  output logic              idle
);

  logic [1:0]        leaf_valid;
  logic [1:0][31:0]  leaf_data;
  logic [1:0][32:0]  leaf_floor;
  logic [1:0]        leaf_ready;
  logic [1:0]        leaf_idle;
  logic              root_idle;

  // merge lists 0 and 1 in leaf A
  mgu_merge_node u_leaf_a (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .restart    (restart),
    .op         (op[0]),
    .a_valid    (list_valid[0]),
    .a_data     (list_data[0]),
    .a_floor    (list_floor[0]),
    .a_ready    (list_ready[0]),
    .b_valid    (list_valid[1]),
    .b_data     (list_data[1]),
    .b_floor    (list_floor[1]),
    .b_ready    (list_ready[1]),
    .out_valid  (leaf_valid[0]),
    .out_data   (leaf_data[0]),
    .out_floor  (leaf_floor[0]),
    .out_ready  (leaf_ready[0]),
    .idle       (leaf_idle[0])
  );

  // merge lists 2 and 3 in leaf B
  mgu_merge_node u_leaf_b (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .restart    (restart),
    .op         (op[1]),
    .a_valid    (list_valid[2]),
    .a_data     (list_data[2]),
    .a_floor    (list_floor[2]),
    .a_ready    (list_ready[2]),
    .b_valid    (list_valid[3]),
    .b_data     (list_data[3]),
    .b_floor    (list_floor[3]),
    .b_ready    (list_ready[3]),
    .out_valid  (leaf_valid[1]),
    .out_data   (leaf_data[1]),
    .out_floor  (leaf_floor[1]),
    .out_ready  (leaf_ready[1]),
    .idle       (leaf_idle[1])
  );

  // merge both leaves in the root
  mgu_merge_node u_root (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .restart    (restart),
    .op         (op[2]),
    .a_valid    (leaf_valid[0]),
    .a_data     (leaf_data[0]),
    .a_floor    (leaf_floor[0]),
    .a_ready    (leaf_ready[0]),
    .b_valid    (leaf_valid[1]),
    .b_data     (leaf_data[1]),
    .b_floor    (leaf_floor[1]),
    .b_ready    (leaf_ready[1]),
    .out_valid  (root_valid),
    .out_data   (root_data),
    .out_floor  (root_floor),
    .out_ready  (root_ready),
    .idle       (root_idle)
  );

  assign idle = leaf_idle[0] && leaf_idle[1] && root_idle;

endmodule
