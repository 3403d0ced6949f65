// Page owner

module mgu_page_owner
  import mgu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // fill distributor
  input  logic                         fill_start,
  input  logic                         fill_start_half,
  input  logic                         fill_done,
  input  logic [SEG_W-1:0]             fill_done_seg,
  output logic [1:0]                   half_free,

  // query end
  input  logic                         query_end,

  // staged slice status
  input  logic [SLICES-1:0][SEG_W-1:0] sts_low_seg,
  input  logic [SLICES-1:0]            sts_done,
  input  logic [SLICES-1:0][1:0]       sts_half_idle,

  // half state, broadcast to the slices
  output logic [1:0]                   half_valid,
  output logic [1:0][SEG_W-1:0]        half_seg
);

  // Status answers a change of a valid bit seven cycles later (two
  // broadcast stages, slice input, slice status, two spine stages and the
  // check register). Trust it only after 17 cycles to keep a wide margin.
  localparam logic [4:0] SETTLE_CYCLES = 5'd17;

  logic [1:0]             filling;
  logic [1:0]             void_fill;
  logic [1:0][4:0]        settle;
  logic [1:0]             settled;
  logic [1:0][SLICES-1:0] slice_passed;
  logic [1:0][SLICES-1:0] slice_idle;
  logic [1:0]             passed;
  logic [1:0]             idle;
  logic [1:0]             release_half;
  logic [1:0]             acknowledge;
  logic [1:0]             done_here;
  logic [1:0]             start_here;

  // Register each slice's compare rather than the whole release term, so
  // the 20-bit compares and the eight-way AND fall in different cycles.
  for (genvar half = 0; half < 2; half++) begin : g_status
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      assign slice_idle[half][slice] = sts_half_idle[slice][half];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          slice_passed[half][slice] <= 1'b0;
        end else begin
          slice_passed[half][slice] <= sts_done[slice] || sts_low_seg[slice] > half_seg[half];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= '0;
    end else begin
      idle[0] <= &slice_idle[0];
      idle[1] <= &slice_idle[1];
    end
  end

  assign passed[0] = &slice_passed[0];
  assign passed[1] = &slice_passed[1];

  // half events
  for (genvar half = 0; half < 2; half++) begin : g_event
    assign settled[half] = settle[half] == 5'd0;
    assign start_here[half] = fill_start && fill_start_half == 1'(half);
    assign done_here[half] = fill_done && fill_done_seg[0] == 1'(half);
    assign release_half[half] = half_valid[half] && settled[half] && passed[half];
    assign acknowledge[half] = !half_valid[half] && !filling[half] && !half_free[half] && settled[half] && idle[half];
  end

  // half state
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (!rst_n) begin
        half_valid[half] <= 1'b0;
        half_free[half] <= 1'b0;
        filling[half] <= 1'b0;
        void_fill[half] <= 1'b0;
        settle[half] <= SETTLE_CYCLES;
      end else begin
        // valid bit
        if (query_end || release_half[half]) begin
          half_valid[half] <= 1'b0;
        end else if (done_here[half] && !void_fill[half]) begin
          half_valid[half] <= 1'b1;
        end

        // free for fill
        if (start_here[half]) begin
          half_free[half] <= 1'b0;
        end else if (acknowledge[half]) begin
          half_free[half] <= 1'b1;
        end

        // fill in progress
        if (start_here[half]) begin
          filling[half] <= 1'b1;
        end else if (done_here[half]) begin
          filling[half] <= 1'b0;
        end

        // A fill that runs across the end of a query belongs to the old query,
        // so the half stays invalid when it completes.
        if (start_here[half] || done_here[half]) begin
          void_fill[half] <= 1'b0;
        end
        if (query_end && (filling[half] || start_here[half]) && !done_here[half]) begin
          void_fill[half] <= 1'b1;
        end

        // settle count after every change of the valid bit
        if (query_end || release_half[half] || done_here[half]) begin
          settle[half] <= SETTLE_CYCLES;
        end else if (!settled[half]) begin
          settle[half] <= settle[half] - 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (!rst_n) begin
        half_seg[half] <= '0;
      end else if (done_here[half]) begin
        half_seg[half] <= fill_done_seg;
      end
    end
  end

endmodule
