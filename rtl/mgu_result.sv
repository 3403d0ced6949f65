// Result assembly

module mgu_result
  import mgu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // lanes from the slices
  input  logic [SLICES-1:0]       lane_valid,
  input  logic [SLICES-1:0][31:0] lane_pos,
  input  logic [SLICES-1:0][63:0] lane_data,
  output logic [SLICES-1:0]       lane_credit,

  // result pins
  output logic [767:0]            res_tdata,
  output logic [95:0]             res_tkeep,
  output logic                    res_tlast,
  output logic                    res_tvalid,
  input  logic                    res_tready,

  // query control
  input  logic                    final_request,
  output logic                    final_taken,
  output logic                    lanes_idle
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

  localparam int ROW_BITS = 96;
  localparam int ROWS_W = SLICES * ROW_BITS;

  logic [SLICES-1:0]               staged_valid;
  logic [SLICES-1:0][ROW_BITS-1:0] staged_row;
  logic [SLICES-1:0]               head_valid;
  logic [SLICES-1:0]               second_valid;
  logic [SLICES-1:0]               next_valid;
  logic [SLICES-1:0][ROW_BITS-1:0] head_row;
  logic [SLICES-1:0]               pop;
  logic [SLICES-1:0]               freed;

  logic                            final_pending;
  logic [SLICES-1:0]               lane_final_pending;
  logic                            rows_waiting;
  logic [SLICES-1:0]               lane_rows_waiting;
  logic                            push;
  logic [SLICES-1:0]               upstream_keep;
  logic [ROWS_W-1:0]               upstream_rows;
  logic                            take;
  logic                            out_load;
  logic                            out_fill;

  logic                            out_last;
  logic [SLICES-1:0]               out_keep;
  logic [ROWS_W-1:0]               out_rows;
  logic                            skid_valid;
  logic                            skid_last;
  logic [SLICES-1:0]               skid_keep;
  logic [ROWS_W-1:0]               skid_rows;

  // per-lane copies of the bank's valid flags
  logic [SLICES-1:0]               out_valid_copy;
  logic [SLICES-1:0]               skid_valid_copy;
  logic [SLICES-1:0]               lane_push;
  logic [SLICES-1:0]               lane_load;
  logic [SLICES-1:0]               lane_fill;
  logic [SLICES-1:0]               copies_equal;

  // lane stage and buffer, one per slice
  for (genvar lane = 0; lane < SLICES; lane++) begin : g_lane
    mgu_spine_stage #(
      .WIDTH (ROW_BITS)
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .valid_in  (lane_valid[lane]),
      .data_in   ({lane_data[lane], lane_pos[lane]}),
      .valid_out (staged_valid[lane]),
      .data_out  (staged_row[lane])
    );

    mgu_top_fifo #(
      .WIDTH (ROW_BITS),
      .DEPTH (LANE_CREDITS)
    ) u_buffer (
      .clk          (clk),
      .rst_n        (rst_n),
      .push         (staged_valid[lane]),
      .push_data    (staged_row[lane]),
      .pop          (pop[lane]),
      .head_valid   (head_valid[lane]),
      .head_data    (head_row[lane]),
      .second_valid (second_valid[lane])
    );
  end

  // The final beat goes ahead of any row, because rows still in the
  // buffers when it is requested can only belong to the next query.
  assign push = !skid_valid && (final_pending || rows_waiting);

  for (genvar lane = 0; lane < SLICES; lane++) begin : g_pop
    assign pop[lane] = lane_push[lane] && !lane_final_pending[lane] && head_valid[lane];
  end

  // Work out each lane's occupancy after this cycle from registers alone.
  // A lane with one row pops it unless the skid or the final beat holds the
  // bank, because a lane that holds a row also sees its row flag set (the
  // assertion below). Through the pop, the row flag reached itself across
  // the bank and missed by 85.1 ps at placement (trial fp6).
  for (genvar lane = 0; lane < SLICES; lane++) begin : g_next
    assign next_valid[lane] = staged_valid[lane] || second_valid[lane]
                              || (head_valid[lane] && (skid_valid_copy[lane] || lane_final_pending[lane]));

`ifndef SYNTHESIS
    next_occupancy: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      next_valid[lane] == (staged_valid[lane] || second_valid[lane] || (head_valid[lane] && !pop[lane])));
`endif
  end

  // Register whether any lane holds a row, one copy for the beat logic and
  // one beside each lane, from the buffers' next occupancy. The OR of the
  // eight heads spans the bank, and taken straight into every lane's push
  // and clock-gate enable it missed setup by 220.2 ps after the tree (run
  // mgu_top_cts_07). An assertion holds each copy equal to the OR.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_waiting <= 1'b0;
    end else begin
      rows_waiting <= next_valid != '0;
    end
  end

  for (genvar lane = 0; lane < SLICES; lane++) begin : g_waiting
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_rows_waiting[lane] <= 1'b0;
      end else begin
        lane_rows_waiting[lane] <= next_valid != '0;
      end
    end
  end

  // Keep a copy of the final-beat flag beside each lane, for its pop, push
  // and keep. From the one flag, the pops' path crossed the bank twice
  // (-161.4 ps after the tree, run mgu_top_cts_08).
  for (genvar lane = 0; lane < SLICES; lane++) begin : g_final
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_final_pending[lane] <= 1'b0;
      end else if (final_request) begin
        lane_final_pending[lane] <= 1'b1;
      end else if (lane_push[lane]) begin
        lane_final_pending[lane] <= 1'b0;
      end
    end
  end

  for (genvar lane = 0; lane < SLICES; lane++) begin : g_upstream_keep
    assign upstream_keep[lane] = !lane_final_pending[lane] && head_valid[lane];
  end
  assign upstream_rows = head_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_pending <= 1'b0;
    end else if (final_request) begin
      final_pending <= 1'b1;
    end else if (push) begin
      final_pending <= 1'b0;
    end
  end

  // Result register bank and skid register. The rows above see only the
  // registered skid state, so res_tready reaches no further than these.
  assign take = res_tvalid && res_tready;
  assign out_load = !res_tvalid || take;
  assign out_fill = out_load && (skid_valid || push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      out_last <= 1'b0;
      skid_last <= 1'b0;
    end else begin
      if (out_load) begin
        res_tvalid <= skid_valid || push;
      end
      if (skid_valid && out_load) begin
        skid_valid <= 1'b0;
      end else if (push && !out_load) begin
        skid_valid <= 1'b1;
      end
      if (out_fill) begin
        out_last <= skid_valid ? skid_last : final_pending;
      end
      if (push && !out_load) begin
        skid_last <= final_pending;
      end
    end
  end

  // The bank's rows span a third of the strip, so each lane's 96 bits and
  // keep bit are loaded under copies of the two valid flags kept beside them. One flag
  // register drove all 1,536 row bits across the bank (-211.1 ps at
  // placement in run mgu_top_place_05). Each copy is loaded exactly as its
  // original, and an assertion holds them equal.
  for (genvar lane = 0; lane < SLICES; lane++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid_copy[lane] <= 1'b0;
        skid_valid_copy[lane] <= 1'b0;
        out_keep[lane] <= 1'b0;
        skid_keep[lane] <= 1'b0;
      end else begin
        if (lane_load[lane]) begin
          out_valid_copy[lane] <= skid_valid_copy[lane] || lane_push[lane];
        end
        if (skid_valid_copy[lane] && lane_load[lane]) begin
          skid_valid_copy[lane] <= 1'b0;
        end else if (lane_push[lane] && !lane_load[lane]) begin
          skid_valid_copy[lane] <= 1'b1;
        end
        if (lane_fill[lane]) begin
          out_keep[lane] <= skid_valid_copy[lane] ? skid_keep[lane] : upstream_keep[lane];
        end
        if (lane_push[lane] && !lane_load[lane]) begin
          skid_keep[lane] <= upstream_keep[lane];
        end
      end
    end

    assign lane_push[lane] = !skid_valid_copy[lane] && (lane_final_pending[lane] || lane_rows_waiting[lane]);
    assign lane_load[lane] = !out_valid_copy[lane] || res_tready;
    assign lane_fill[lane] = lane_load[lane] && (skid_valid_copy[lane] || lane_push[lane]);

    always_ff @(posedge clk) begin
      if (lane_fill[lane]) begin
        out_rows[ROW_BITS*lane +: ROW_BITS] <= skid_valid_copy[lane] ? skid_rows[ROW_BITS*lane +: ROW_BITS]
                                                                      : upstream_rows[ROW_BITS*lane +: ROW_BITS];
      end
      if (lane_push[lane] && !lane_load[lane]) begin
        skid_rows[ROW_BITS*lane +: ROW_BITS] <= upstream_rows[ROW_BITS*lane +: ROW_BITS];
      end
    end

    assign copies_equal[lane] = out_valid_copy[lane] == res_tvalid && skid_valid_copy[lane] == skid_valid
                                && lane_rows_waiting[lane] == (head_valid != '0) && rows_waiting == (head_valid != '0)
                                && lane_final_pending[lane] == final_pending;

`ifndef SYNTHESIS
    flag_copies: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      copies_equal[lane]);
`endif
  end

  // drive the pins
  assign res_tlast = out_last;
  assign res_tdata = out_rows;

  for (genvar lane = 0; lane < SLICES; lane++) begin : g_keep
    assign res_tkeep[12*lane +: 12] = {12{out_keep[lane]}};
  end

  // credits and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed <= '0;
      final_taken <= 1'b0;
      lanes_idle <= 1'b0;
    end else begin
      freed <= pop;
      final_taken <= take && res_tlast;
      lanes_idle <= staged_valid == '0 && head_valid == '0 && !res_tvalid && !skid_valid;
    end
  end

  // return stage toward the slices
  mgu_top_flag_stage #(
    .WIDTH (SLICES)
  ) u_credit (
    .clk      (clk),
    .rst_n    (rst_n),
    .flag_in  (freed),
    .flag_out (lane_credit)
  );

endmodule
