// Merge node

module mgu_merge_node
  import mgu_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        restart,
  input  logic        op,

  input  logic        a_valid,
  input  logic [31:0] a_data,
  input  logic [32:0] a_floor,
  output logic        a_ready,

  input  logic        b_valid,
  input  logic [31:0] b_data,
  input  logic [32:0] b_floor,
  output logic        b_ready,

  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [32:0] out_floor,
  input  logic        out_ready,

  output logic        idle
);

  // Head values are 33 bits. A real head holds a position. A virtual head
  // holds its source's floor, below which nothing more will arrive, and is
  // compared but never emitted. All ones marks an input that has ended.
  localparam logic [32:0] ENDED = {33{1'b1}};

  logic [32:0] a_value;
  logic        a_real;
  logic [32:0] b_value;
  logic        b_real;
  logic        a_below;
  logic        b_below;
  logic        act_a;
  logic        act_b;
  logic        act_both;
  logic        can_emit;
  logic        emit;
  logic        pop_a;
  logic        pop_b;

  // hold the input heads
  mgu_slice_head u_head_a (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .restart    (restart),
    .in_valid   (a_valid),
    .in_data    (a_data),
    .in_floor   (a_floor),
    .in_ready   (a_ready),
    .pop        (pop_a),
    .head_value (a_value),
    .head_real  (a_real)
  );

  mgu_slice_head u_head_b (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .restart    (restart),
    .in_valid   (b_valid),
    .in_data    (b_data),
    .in_floor   (b_floor),
    .in_ready   (b_ready),
    .pop        (pop_b),
    .head_value (b_value),
    .head_real  (b_real)
  );

  // compare and advance
  assign a_below = a_value < b_value;
  assign b_below = b_value < a_value;
  assign act_a = a_below && a_real;
  assign act_b = b_below && b_real;
  assign act_both = !a_below && !b_below && a_real && b_real;

  assign can_emit = !out_valid || out_ready;

  always_comb begin
    if (op == OP_UNION) begin
      emit = (act_a || act_b || act_both) && can_emit;
      pop_a = (act_a || act_both) && can_emit;
      pop_b = (act_b || act_both) && can_emit;
    end else begin
      emit = act_both && can_emit;
      pop_a = act_a || (act_both && can_emit);
      pop_b = act_b || (act_both && can_emit);
    end
  end

  // register the output
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || restart) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= emit || (out_valid && !out_ready);
    end
  end

  always_ff @(posedge clk_core) begin
    if (emit) begin
      out_data <= act_b ? b_value[31:0] : a_value[31:0];
    end
  end

  // Union output stays at or above the lower head, intersect output at or
  // above the higher one. Heads only rise, so this also covers the entry
  // emitted in the same cycle.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || restart) begin
      out_floor <= '0;
    end else if ((op == OP_UNION) == a_below) begin
      out_floor <= a_value;
    end else begin
      out_floor <= b_value;
    end
  end

  assign idle = (a_value == ENDED) && !a_real && (b_value == ENDED) && !b_real && !out_valid;

endmodule
