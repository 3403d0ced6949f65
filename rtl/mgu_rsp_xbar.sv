// Response crossbar

module mgu_rsp_xbar
  import mgu_pkg::*;
(
  input  logic                    clk,
  // resets of the spine ends and of the allocators
  input  logic [SLICES-1:0]       rst_n,
  input  logic [SLICES-1:0]       alloc_rst_n,

  // responses from each bank
  input  logic [SLICES-1:0]       rsp_valid,
  input  logic [SLICES-1:0][2:0]  rsp_dest,
  input  logic [SLICES-1:0][5:0]  rsp_tag,
  input  logic [SLICES-1:0][63:0] rsp_data,
  output logic [SLICES-1:0][7:0]  rsp_credit,

  // responses seen leaving each bank, for the queue credits
  output logic [SLICES-1:0]       rsp_seen,
  output logic [SLICES-1:0][2:0]  rsp_seen_dest,

  // returns to each reorder buffer
  output logic [SLICES-1:0]       ret_valid,
  output logic [SLICES-1:0][5:0]  ret_tag,
  output logic [SLICES-1:0][63:0] ret_data
);

  localparam int RESPONSE_W = 73;
  localparam int PAYLOAD_W = 70;

  logic [SLICES-1:0]                 first_valid;
  logic [SLICES-1:0][RESPONSE_W-1:0] first_data;
  logic [SLICES-1:0][SLICES-1:0]     first_hit;
  logic [SLICES-1:0][SLICES-1:0]     spine_hit;
  logic [SLICES-1:0][SLICES-1:0]     hit_by_dest;
  logic [SLICES-1:0][PAYLOAD_W-1:0]  spine_data;
  logic [SLICES-1:0][5:0]            spine_tag;
  logic [SLICES-1:0][63:0]           spine_payload;
  logic [SLICES-1:0][SLICES-1:0]     slot_free;
  logic [SLICES-1:0][SLICES-1:0]     credit_by_source;

  // two spine stages for each bank
  for (genvar source = 0; source < SLICES; source++) begin : g_spine
    mgu_spine_stage #(
      .WIDTH (RESPONSE_W)
    ) u_first (
      .clk       (clk),
      .rst_n     (rst_n[source]),
      .valid_in  (rsp_valid[source]),
      .data_in   ({rsp_dest[source], rsp_tag[source], rsp_data[source]}),
      .valid_out (first_valid[source]),
      .data_out  (first_data[source])
    );

    always_ff @(posedge clk) begin
      if (first_valid[source]) begin
        spine_data[source] <= first_data[source][PAYLOAD_W-1:0];
      end
    end

    // The second stage carries the destination decoded, one flag for each
    // allocator, so that no allocator compares it on the long spine wire.
    for (genvar dest = 0; dest < SLICES; dest++) begin : g_decode
      assign first_hit[source][dest] = first_valid[source] && first_data[source][72:70] == 3'(dest);
    end

    mgu_top_flag_stage #(
      .WIDTH (SLICES)
    ) u_hit (
      .clk      (clk),
      .rst_n    (alloc_rst_n[source]),
      .flag_in  (first_hit[source]),
      .flag_out (spine_hit[source])
    );

    assign spine_tag[source] = spine_data[source][69:64];
    assign spine_payload[source] = spine_data[source][63:0];

    // The first stage sits beside the bank, so the bank allocator counts
    // its queue credits back from here.
    assign rsp_seen[source] = first_valid[source];
    assign rsp_seen_dest[source] = first_data[source][72:70];
  end

  // one allocator beside each destination
  for (genvar dest = 0; dest < SLICES; dest++) begin : g_alloc
    for (genvar source = 0; source < SLICES; source++) begin : g_source
      assign hit_by_dest[dest][source] = spine_hit[source][dest];
    end

    mgu_dest_alloc u_alloc (
      .clk         (clk),
      .rst_n       (alloc_rst_n[dest]),
      .spine_hit   (hit_by_dest[dest]),
      .spine_tag   (spine_tag),
      .spine_data  (spine_payload),
      .ret_valid   (ret_valid[dest]),
      .ret_tag     (ret_tag[dest]),
      .ret_data    (ret_data[dest]),
      .slot_free   (slot_free[dest])
    );
  end

  // return slot credits, one stage back to each bank
  for (genvar source = 0; source < SLICES; source++) begin : g_credit
    for (genvar dest = 0; dest < SLICES; dest++) begin : g_dest
      assign credit_by_source[source][dest] = slot_free[dest][source];
    end

    mgu_top_flag_stage #(
      .WIDTH (SLICES)
    ) u_return (
      .clk      (clk),
      .rst_n    (rst_n[source]),
      .flag_in  (credit_by_source[source]),
      .flag_out (rsp_credit[source])
    );
  end

endmodule
