// Eight-way round-robin arbiter

module mgu_slice_arbiter (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic [7:0] request,
  output logic       grant_valid,
  output logic [2:0] grant_index,
  output logic [7:0] grant_select
);

  logic [7:0] after_last;
  logic [7:0] masked;
  logic [7:0] pick_masked;
  logic [7:0] pick_any;

  // pick the lowest request after the last grant, else the lowest of all
  // The mask holds a one for every index above the last grant, so the search
  // is two priority picks instead of a rotated scan.
  assign masked = request & after_last;
  assign pick_masked = masked & (~masked + 8'd1);
  assign pick_any = request & (~request + 8'd1);
  assign grant_select = (masked != '0) ? pick_masked : pick_any;
  assign grant_valid = request != '0;

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < 8; i++) begin
      if (grant_select[i]) begin
        grant_index = 3'(i);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      after_last <= '0;
    end else if (grant_valid) begin
      for (int i = 0; i < 8; i++) begin
        after_last[i] <= (grant_select & ((8'd1 << i) - 8'd1)) != '0;
      end
    end
  end

endmodule
