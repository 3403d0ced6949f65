// Bank allocator

module mgu_bank_alloc
  import mgu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // requests from the spine
  input  logic [SLICES-1:0]        spine_hit,
  input  logic [SLICES-1:0][9:0]   spine_addr,
  input  logic [SLICES-1:0][5:0]   spine_tag,

  // responses leaving this bank
  input  logic                     rsp_seen,
  input  logic [2:0]               rsp_seen_dest,

  // grant to the bank
  output logic                     bank_valid,
  output logic [2:0]               bank_src,
  output logic [9:0]               bank_addr,
  output logic [5:0]               bank_tag,

  // freed slots, by source
  output logic [SLICES-1:0]        slot_free
);

  localparam int ENTRY_W = 16;
  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);

  logic [SLICES-1:0]               slot_valid;
  logic [SLICES-1:0][ENTRY_W-1:0]  slot_head;
  logic [SLICES-1:0][CREDIT_W-1:0] queue_credit;
  logic [SLICES-1:0]               request;
  logic [SLICES-1:0]               grant;
  logic [2:0]                      grant_index;
  logic [ENTRY_W-1:0]              grant_entry;

  // slots, one FIFO per source
  for (genvar source = 0; source < SLICES; source++) begin : g_slot
    mgu_top_fifo #(
      .WIDTH (ENTRY_W),
      .DEPTH (REQ_SLOTS)
    ) u_slot (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (spine_hit[source]),
      .push_data  ({spine_addr[source], spine_tag[source]}),
      .pop        (grant[source]),
      .head_valid (slot_valid[source]),
      .head_data  (slot_head[source])
    );
  end

  // Response-queue credits: a grant spends one, and a response that this
  // bank's slice sends to the source returns it.
  always_ff @(posedge clk) begin
    for (int source = 0; source < SLICES; source++) begin
      if (!rst_n) begin
        queue_credit[source] <= CREDIT_W'(QUEUE_DEPTH);
      end else if (grant[source] && !(rsp_seen && rsp_seen_dest == 3'(source))) begin
        queue_credit[source] <= queue_credit[source] - 1'b1;
      end else if (!grant[source] && rsp_seen && rsp_seen_dest == 3'(source)) begin
        queue_credit[source] <= queue_credit[source] + 1'b1;
      end
    end
  end

  // arbitrate
  for (genvar source = 0; source < SLICES; source++) begin : g_request
    assign request[source] = slot_valid[source] && queue_credit[source] != '0;
  end

  mgu_top_rr_arbiter #(
    .SOURCES (SLICES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .grant   (grant)
  );

  // select the winner
  always_comb begin
    grant_index = '0;
    grant_entry = '0;
    for (int source = 0; source < SLICES; source++) begin
      grant_index = grant_index | ({3{grant[source]}} & 3'(source));
      grant_entry = grant_entry | ({ENTRY_W{grant[source]}} & slot_head[source]);
    end
  end

  // grant register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
      slot_free <= '0;
    end else begin
      bank_valid <= grant != '0;
      slot_free <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant != '0) begin
      bank_src <= grant_index;
      bank_addr <= grant_entry[15:6];
      bank_tag <= grant_entry[5:0];
    end
  end

endmodule
