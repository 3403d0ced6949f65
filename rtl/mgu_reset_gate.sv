// Port reset gate

module mgu_reset_gate #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_in_n,
  input  logic             test_mode,
  input  logic [WIDTH-1:0] gate_in,
  output logic [WIDTH-1:0] gate_out
);

  logic rst_local_n;

  // local synchronizer beside the port
  mgu_reset_sync u_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_local_n)
  );

  // The gate closes as soon as the reset asserts, even with the clock
  // stopped, because the synchronizer clears asynchronously.
  assign gate_out = gate_in & {WIDTH{rst_local_n}};

endmodule
