// Request crossbar

module mgu_req_xbar
  import mgu_pkg::*;
(
  input  logic                    clk,
  // resets of the spine ends and of the allocators
  input  logic [SLICES-1:0]       rst_n,
  input  logic [SLICES-1:0]       alloc_rst_n,

  // requests from each slice
  input  logic [SLICES-1:0]       req_valid,
  input  logic [SLICES-1:0][2:0]  req_bank,
  input  logic [SLICES-1:0][9:0]  req_addr,
  input  logic [SLICES-1:0][5:0]  req_tag,
  output logic [SLICES-1:0][7:0]  req_credit,

  // responses leaving each bank
  input  logic [SLICES-1:0]       rsp_seen,
  input  logic [SLICES-1:0][2:0]  rsp_seen_dest,

  // granted requests to each bank
  output logic [SLICES-1:0]       bank_valid,
  output logic [SLICES-1:0][2:0]  bank_src,
  output logic [SLICES-1:0][9:0]  bank_addr,
  output logic [SLICES-1:0][5:0]  bank_tag
);

  localparam int REQUEST_W = 19;
  localparam int ENTRY_W = 16;

  logic [SLICES-1:0]                first_valid;
  logic [SLICES-1:0][REQUEST_W-1:0] first_data;
  logic [SLICES-1:0][SLICES-1:0]    first_hit;
  logic [SLICES-1:0][SLICES-1:0]    spine_hit;
  logic [SLICES-1:0][SLICES-1:0]    hit_by_bank;
  logic [SLICES-1:0][ENTRY_W-1:0]   spine_data;
  logic [SLICES-1:0][9:0]           spine_addr;
  logic [SLICES-1:0][5:0]           spine_tag;
  logic [SLICES-1:0][SLICES-1:0]    slot_free;
  logic [SLICES-1:0][SLICES-1:0]    credit_by_source;

  // two spine stages for each source
  for (genvar source = 0; source < SLICES; source++) begin : g_spine
    mgu_spine_stage #(
      .WIDTH (REQUEST_W)
    ) u_first (
      .clk       (clk),
      .rst_n     (rst_n[source]),
      .valid_in  (req_valid[source]),
      .data_in   ({req_bank[source], req_addr[source], req_tag[source]}),
      .valid_out (first_valid[source]),
      .data_out  (first_data[source])
    );

    always_ff @(posedge clk) begin
      if (first_valid[source]) begin
        spine_data[source] <= first_data[source][ENTRY_W-1:0];
      end
    end

    // The second stage carries the bank decoded, one flag for each
    // allocator, so that no allocator compares it on the long spine wire.
    for (genvar bank = 0; bank < SLICES; bank++) begin : g_decode
      assign first_hit[source][bank] = first_valid[source] && first_data[source][18:16] == 3'(bank);
    end

    mgu_top_flag_stage #(
      .WIDTH (SLICES)
    ) u_hit (
      .clk      (clk),
      .rst_n    (alloc_rst_n[source]),
      .flag_in  (first_hit[source]),
      .flag_out (spine_hit[source])
    );

    assign spine_addr[source] = spine_data[source][15:6];
    assign spine_tag[source] = spine_data[source][5:0];
  end

  // one allocator beside each bank
  for (genvar bank = 0; bank < SLICES; bank++) begin : g_alloc
    for (genvar source = 0; source < SLICES; source++) begin : g_source
      assign hit_by_bank[bank][source] = spine_hit[source][bank];
    end

    mgu_bank_alloc u_alloc (
      .clk           (clk),
      .rst_n         (alloc_rst_n[bank]),
      .spine_hit     (hit_by_bank[bank]),
      .spine_addr    (spine_addr),
      .spine_tag     (spine_tag),
      .rsp_seen      (rsp_seen[bank]),
      .rsp_seen_dest (rsp_seen_dest[bank]),
      .bank_valid    (bank_valid[bank]),
      .bank_src      (bank_src[bank]),
      .bank_addr     (bank_addr[bank]),
      .bank_tag      (bank_tag[bank]),
      .slot_free     (slot_free[bank])
    );
  end

  // return slot credits, one stage back to each source
  for (genvar source = 0; source < SLICES; source++) begin : g_credit
    for (genvar bank = 0; bank < SLICES; bank++) begin : g_bank
      assign credit_by_source[source][bank] = slot_free[bank][source];
    end

    mgu_top_flag_stage #(
      .WIDTH (SLICES)
    ) u_return (
      .clk      (clk),
      .rst_n    (rst_n[source]),
      .flag_in  (credit_by_source[source]),
      .flag_out (req_credit[source])
    );
  end

endmodule
