// Core reset tree

module mgu_top_reset
  import mgu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              test_mode,
  output logic [SLICES-1:0] column_rst_n,
  output logic [SLICES-1:0] request_rst_n,
  output logic [SLICES-1:0] response_rst_n,
  output logic              center_rst_n,
  output logic              list_rst_n,
  output logic              query_rst_n
);

  logic synchronized_n;
  logic trunk_n;
  logic [SLICES-1:0] column_copy_n;
  logic [SLICES-1:0] request_copy_n;
  logic [SLICES-1:0] response_copy_n;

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

  // Keep one copy per slice and three for the top (the spine, the list
  // distributor and the query state), so each can be placed beside the
  // logic it resets.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_column
    (* keep *)
    always_ff @(posedge clk) begin
      column_copy_n[slice] <= trunk_n;
    end
  end

  // Keep one more copy for each allocator of the two crossbars, left free
  // for placement to put beside it. The allocators lie in the middle of the
  // strip, and from the column copy in front of slice 7 the reset crossed
  // 770 um to allocator 7 and missed by 95.7 ps (trial fp6).
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_crossbar
    (* keep *)
    always_ff @(posedge clk) begin
      request_copy_n[slice] <= trunk_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      response_copy_n[slice] <= trunk_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    center_rst_n <= trunk_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    list_rst_n <= trunk_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    query_rst_n <= trunk_n;
  end

  assign column_rst_n = column_copy_n;
  assign request_rst_n = request_copy_n;
  assign response_rst_n = response_copy_n;

  // Assertions start once the trunk has been low, since a simulation from
  // random register values begins with unequal copies.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!trunk_n) begin
      reset_seen <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  crossbar_copies: assert property (@(posedge clk) disable iff (!reset_seen)
    request_copy_n == column_copy_n && response_copy_n == column_copy_n);
`endif

endmodule
