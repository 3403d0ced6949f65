// Reset synchronizer

module mgu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  // These two flops are the only ones with an asynchronous clear. Assertion
  // passes at once and release waits for two edges of the local clock.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // scan bypass
  assign rst_out_n = test_mode ? rst_in_n : stages[1];

endmodule
