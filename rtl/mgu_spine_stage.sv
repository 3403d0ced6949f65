// Spine pipeline stage

module mgu_spine_stage #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid_out,
  output logic [WIDTH-1:0] data_out
);

  // valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

  // payload, loaded only with a valid word
  always_ff @(posedge clk) begin
    if (valid_in) begin
      data_out <= data_in;
    end
  end

endmodule
