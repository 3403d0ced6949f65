// Eight-way round-robin arbiter

module mgu_slice_arbiter (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic [7:0] request,
  output logic       grant_valid,
  output logic [2:0] grant_index,
  output logic [7:0] grant_select
);

  logic [2:0] last;
  logic [2:0] candidate;

  // search from after the last grant
  always_comb begin
    grant_valid = 1'b0;
    grant_index = '0;
    grant_select = '0;
    candidate = '0;
    for (int step = 8; step >= 1; step--) begin
      candidate = last + 3'(step);
      if (request[candidate]) begin
        grant_valid = 1'b1;
        grant_index = candidate;
        grant_select = 8'b1 << candidate;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      last <= 3'd7;
    end else if (grant_valid) begin
      last <= grant_index;
    end
  end

endmodule
