// Core reset tree

module mgu_top_reset
  import mgu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              test_mode,
  output logic [SLICES-1:0] column_rst_n,
  output logic              center_rst_n
);

  logic synchronized_n;
  logic trunk_n;

  // synchronize
  mgu_reset_sync u_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (synchronized_n)
  );

  // Every branch has the same depth, so the slices and the top leave reset
  // on the same edge and no unit sends to one that is still held.
  always_ff @(posedge clk) begin
    trunk_n <= synchronized_n;
  end

  always_ff @(posedge clk) begin
    column_rst_n <= {SLICES{trunk_n}};
    center_rst_n <= trunk_n;
  end

endmodule
