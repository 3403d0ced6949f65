// Destination allocator

module mgu_dest_alloc
  import mgu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // responses from the spine
  input  logic [SLICES-1:0]        spine_hit,
  input  logic [SLICES-1:0][5:0]   spine_tag,
  input  logic [SLICES-1:0][63:0]  spine_data,

  // grant to the reorder buffer
  output logic                     ret_valid,
  output logic [5:0]               ret_tag,
  output logic [63:0]              ret_data,

  // freed slots, by source bank
  output logic [SLICES-1:0]        slot_free
);

  // Assertions start at the first reset. A simulation that begins from
  // random register values, as the gate-level runs do, sees this module's
  // reset high for a few cycles before the reset reaches it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int ENTRY_W = 70;
  localparam int POINTER_W = $clog2(RSP_SLOTS);
  localparam int COUNT_W = $clog2(RSP_SLOTS + 1);

  logic [SLICES-1:0][POINTER_W-1:0]      write_pointer;
  logic [SLICES-1:0][POINTER_W-1:0]      read_pointer;
  logic [SLICES-1:0][COUNT_W-1:0]        slot_count;
  logic [SLICES-1:0][COUNT_W-1:0]        next_count;
  logic [SLICES-1:0]                     next_valid;
  logic [SLICES-1:0][ENTRY_W-1:0]        slot_head;

  logic [SLICES-1:0]                     grant;
  logic [SLICES-1:0]                     priority_mask;
  logic [SLICES-1:0]                     next_mask;
  logic [SLICES-1:0]                     next_masked;
  logic [SLICES-1:0]                     next_grant;
  logic [ENTRY_W-1:0]                    grant_entry;

  // slots, one FIFO per source bank
  for (genvar source = 0; source < SLICES; source++) begin : g_slot
    logic [ENTRY_W-1:0] entries [RSP_SLOTS];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[source] <= '0;
        read_pointer[source] <= '0;
        slot_count[source] <= '0;
      end else begin
        if (spine_hit[source]) begin
          write_pointer[source] <= write_pointer[source] + 1'b1;
        end
        if (grant[source]) begin
          read_pointer[source] <= read_pointer[source] + 1'b1;
        end
        slot_count[source] <= next_count[source];
      end
    end

    always_ff @(posedge clk) begin
      if (spine_hit[source]) begin
        entries[write_pointer[source]] <= {spine_tag[source], spine_data[source]};
      end
    end

    always_comb begin
      next_count[source] = slot_count[source];
      if (spine_hit[source] && !grant[source]) begin
        next_count[source] = slot_count[source] + 1'b1;
      end else if (grant[source] && !spine_hit[source]) begin
        next_count[source] = slot_count[source] - 1'b1;
      end
    end

    assign next_valid[source] = next_count[source] != '0;
    assign slot_head[source] = entries[read_pointer[source]];

    // The source holds a credit for every slot, so a full FIFO is never pushed.
`ifndef SYNTHESIS
    no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(spine_hit[source] && !grant[source] && slot_count[source] == COUNT_W'(RSP_SLOTS)));
`endif
`ifndef SYNTHESIS
    no_underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(grant[source] && slot_count[source] == '0));
`endif
  end

  // Arbitrate a cycle ahead on the slots' next state, so the registered
  // grant drives the select directly. The order is the same round-robin
  // that a grant decided in its own cycle would give.
  assign next_mask = (grant != '0) ? ~((grant << 1) - 1'b1) : priority_mask;
  assign next_masked = next_valid & next_mask;
  assign next_grant = (next_masked != '0) ? (next_masked & (~next_masked + 1'b1)) : (next_valid & (~next_valid + 1'b1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      priority_mask <= '1;
    end else begin
      grant <= next_grant;
      priority_mask <= next_mask;
    end
  end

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
