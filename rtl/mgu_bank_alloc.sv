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

  // Assertions start at the first reset. A simulation that begins from
  // random register values, as the gate-level runs do, sees this module's
  // reset high for a few cycles before the reset reaches it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int ENTRY_W = 16;
  localparam int POINTER_W = $clog2(REQ_SLOTS);
  localparam int COUNT_W = $clog2(REQ_SLOTS + 1);
  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);

  logic [SLICES-1:0][POINTER_W-1:0]  write_pointer;
  logic [SLICES-1:0][POINTER_W-1:0]  read_pointer;
  logic [SLICES-1:0][COUNT_W-1:0]    slot_count;
  logic [SLICES-1:0][COUNT_W-1:0]    next_count;
  logic [SLICES-1:0]                 next_valid;
  logic [SLICES-1:0][ENTRY_W-1:0]    slot_head;

  logic [SLICES-1:0]                 seen_here;
  logic [SLICES-1:0][CREDIT_W-1:0]   queue_credit;
  logic [SLICES-1:0][CREDIT_W-1:0]   next_credit;
  logic [SLICES-1:0]                 credit_any;
  logic [SLICES-1:0]                 credit_spare;
  logic [SLICES-1:0]                 next_credit_any;

  logic [SLICES-1:0]                 grant;
  logic [SLICES-1:0]                 priority_mask;
  logic [SLICES-1:0]                 next_mask;
  logic [SLICES-1:0]                 next_request;
  logic [SLICES-1:0]                 next_masked;
  logic [SLICES-1:0]                 next_grant;
  logic [2:0]                        grant_index;
  logic [ENTRY_W-1:0]                grant_entry;

  // slots, one FIFO per source
  for (genvar source = 0; source < SLICES; source++) begin : g_slot
    logic [ENTRY_W-1:0] entries [REQ_SLOTS];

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
        entries[write_pointer[source]] <= {spine_addr[source], spine_tag[source]};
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
      !(spine_hit[source] && !grant[source] && slot_count[source] == COUNT_W'(REQ_SLOTS)));
`endif
`ifndef SYNTHESIS
    no_underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(grant[source] && slot_count[source] == '0));
`endif
  end

  // Response-queue credits: a grant spends one, and a response that this
  // bank's slice sends to the source returns it.
  for (genvar source = 0; source < SLICES; source++) begin : g_credit
    assign seen_here[source] = rsp_seen && rsp_seen_dest == 3'(source);

    always_comb begin
      next_credit[source] = queue_credit[source];
      if (grant[source] && !seen_here[source]) begin
        next_credit[source] = queue_credit[source] - 1'b1;
      end else if (seen_here[source] && !grant[source]) begin
        next_credit[source] = queue_credit[source] + 1'b1;
      end
    end

    // Decide from registered flags whether a credit is left next cycle,
    // rather than from the count, to keep the early arbitration short.
    assign next_credit_any[source] = seen_here[source] || credit_spare[source] || (credit_any[source] && !grant[source]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_credit[source] <= CREDIT_W'(QUEUE_DEPTH);
        credit_any[source] <= 1'b1;
        credit_spare[source] <= QUEUE_DEPTH > 1;
      end else begin
        queue_credit[source] <= next_credit[source];
        credit_any[source] <= next_credit_any[source];
        credit_spare[source] <= next_credit[source] > CREDIT_W'(1);
      end
    end

`ifndef SYNTHESIS
    credit_flags: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      credit_any[source] == (queue_credit[source] != '0) && credit_spare[source] == (queue_credit[source] > CREDIT_W'(1)));
`endif
`ifndef SYNTHESIS
    no_overspend: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(grant[source] && queue_credit[source] == '0));
`endif
  end

  // Arbitrate a cycle ahead on the next state of the slots and credits, so
  // the registered grant drives the select directly. The order is the same
  // round-robin that a grant decided in its own cycle would give.
  assign next_request = next_valid & next_credit_any;
  assign next_mask = (grant != '0) ? ~((grant << 1) - 1'b1) : priority_mask;
  assign next_masked = next_request & next_mask;
  assign next_grant = (next_masked != '0) ? (next_masked & (~next_masked + 1'b1)) : (next_request & (~next_request + 1'b1));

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
