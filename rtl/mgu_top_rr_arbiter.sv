// Round-robin arbiter

module mgu_top_rr_arbiter #(
  parameter int SOURCES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [SOURCES-1:0] request,
  output logic [SOURCES-1:0] grant
);

  logic [SOURCES-1:0] priority_mask;
  logic [SOURCES-1:0] masked;

  // sources above the last winner first, then from the bottom
  assign masked = request & priority_mask;
  assign grant = (masked != '0) ? (masked & (~masked + 1'b1)) : (request & (~request + 1'b1));

  // move the mask past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (request != '0) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
