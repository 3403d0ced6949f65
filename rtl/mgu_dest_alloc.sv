// Destination allocator

module mgu_dest_alloc
  import mgu_pkg::*;
#(
  parameter int DEST = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // responses from the spine
  input  logic [SLICES-1:0]        spine_valid,
  input  logic [SLICES-1:0][2:0]   spine_dest,
  input  logic [SLICES-1:0][5:0]   spine_tag,
  input  logic [SLICES-1:0][63:0]  spine_data,

  // grant to the reorder buffer
  output logic                     ret_valid,
  output logic [5:0]               ret_tag,
  output logic [63:0]              ret_data,

  // freed slots, by source bank
  output logic [SLICES-1:0]        slot_free
);

  localparam int ENTRY_W = 70;

  logic [SLICES-1:0]               slot_push;
  logic [SLICES-1:0]               slot_valid;
  logic [SLICES-1:0][ENTRY_W-1:0]  slot_head;
  logic [SLICES-1:0]               grant;
  logic [ENTRY_W-1:0]              grant_entry;

  // slots, one FIFO per source bank
  for (genvar source = 0; source < SLICES; source++) begin : g_slot
    assign slot_push[source] = spine_valid[source] && spine_dest[source] == 3'(DEST);

    mgu_top_fifo #(
      .WIDTH (ENTRY_W),
      .DEPTH (RSP_SLOTS)
    ) u_slot (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (slot_push[source]),
      .push_data  ({spine_tag[source], spine_data[source]}),
      .pop        (grant[source]),
      .head_valid (slot_valid[source]),
      .head_data  (slot_head[source])
    );
  end

  // arbitrate
  mgu_top_rr_arbiter #(
    .SOURCES (SLICES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (slot_valid),
    .grant   (grant)
  );

  // select the winner
  always_comb begin
    grant_entry = '0;
    for (int source = 0; source < SLICES; source++) begin
      grant_entry = grant_entry | ({ENTRY_W{grant[source]}} & slot_head[source]);
    end
  end

  // grant register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      slot_free <= '0;
    end else begin
      ret_valid <= grant != '0;
      slot_free <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant != '0) begin
      ret_tag <= grant_entry[69:64];
      ret_data <= grant_entry[63:0];
    end
  end

endmodule
