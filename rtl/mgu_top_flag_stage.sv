// Status and credit stage

module mgu_top_flag_stage #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] flag_in,
  output logic [WIDTH-1:0] flag_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_out <= '0;
    end else begin
      flag_out <= flag_in;
    end
  end

endmodule
