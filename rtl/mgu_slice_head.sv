// Merge input head and next entry

module mgu_slice_head (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        restart,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [32:0] in_floor,
  output logic        in_ready,

  input  logic        pop,
  output logic [32:0] head_value,
  output logic        head_real
);

  logic        next_valid;
  logic [31:0] next_data;
  logic        transfer;
  logic        keep_head;
  logic [32:0] refill_value;
  logic        refill_real;

  // Room for one more entry is known a cycle ahead, so the source sees a
  // registered ready and no compare of this node reaches it.
  assign in_ready = !next_valid;
  assign transfer = in_valid && in_ready;

  // refill from registers only
  always_comb begin
    if (next_valid) begin
      refill_value = {1'b0, next_data};
      refill_real = 1'b1;
    end else if (transfer) begin
      refill_value = {1'b0, in_data};
      refill_real = 1'b1;
    end else begin
      refill_value = in_floor;
      refill_real = 1'b0;
    end
  end

  assign keep_head = head_real && !pop;

  // update the head
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || restart) begin
      head_value <= '0;
      head_real <= 1'b0;
    end else if (!keep_head) begin
      head_value <= refill_value;
      head_real <= refill_real;
    end
  end

  // track the next entry
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || restart) begin
      next_valid <= 1'b0;
    end else if (keep_head) begin
      next_valid <= next_valid || transfer;
    end else begin
      next_valid <= next_valid && transfer;
    end
  end

  // Load on every transfer. When the entry goes to the head instead, the
  // next entry stays invalid, and the compare stays off this enable.
  always_ff @(posedge clk_core) begin
    if (transfer) begin
      next_data <= in_data;
    end
  end

endmodule
