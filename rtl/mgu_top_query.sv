// Query sequencer

module mgu_top_query
  import mgu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // progress inputs
  input  logic              port_taken,
  input  logic              beat_held,
  input  logic              beat_taken,
  input  logic              lists_ended,
  input  logic              slices_done,
  input  logic              lanes_idle,
  input  logic              final_taken,
  input  logic [2:0]        op_copy,

  // query control
  output logic [2:0]        cfg_op,
  output logic              restart,
  output logic              query_end,
  output logic              final_request,
  output logic              ended_clear,

  // status
  output logic              busy,
  output logic [15:0]       query_count
);

  // The ended flags stay set for this long after the restart pulse, so
  // that every slice has seen the restart before the next query's first
  // beat arrives and its status no longer shows the old query.
  localparam logic [4:0] DRAIN_CYCLES = 5'd16;

  typedef enum logic [1:0] {
    QUERY_IDLE,
    QUERY_BUSY,
    QUERY_DRAIN
  } query_state_t;

  query_state_t state;
  logic [4:0]   drain_count;
  logic         end_ready;
  logic         final_outstanding;
  logic         op_open;
  logic [2:0]   op_held;

  // end condition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_ready <= 1'b0;
    end else begin
      end_ready <= state == QUERY_BUSY && lists_ended && slices_done && lanes_idle;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= QUERY_IDLE;
      drain_count <= '0;
      restart <= 1'b0;
      query_end <= 1'b0;
      final_request <= 1'b0;
      ended_clear <= 1'b0;
      query_count <= '0;
    end else begin
      restart <= 1'b0;
      query_end <= 1'b0;
      final_request <= 1'b0;
      ended_clear <= 1'b0;
      case (state)
        QUERY_IDLE: begin
          if (beat_taken) begin
            state <= QUERY_BUSY;
          end
        end
        QUERY_BUSY: begin
          if (end_ready) begin
            state <= QUERY_DRAIN;
            drain_count <= DRAIN_CYCLES;
            restart <= 1'b1;
            query_end <= 1'b1;
            final_request <= 1'b1;
            query_count <= query_count + 16'd1;
          end
        end
        // The distributor registers the clear once more beside its ended
        // flags, so it is sent a cycle before the drain ends. The drain
        // also waits at its last count until the final beat has been
        // taken: the result bank holds one final beat, and a next query
        // with no rows could otherwise end while it still waits.
        default: begin
          if (drain_count == '0) begin
            state <= QUERY_IDLE;
          end else if (drain_count != 5'd1 || !final_outstanding) begin
            drain_count <= drain_count - 5'd1;
          end
          if (drain_count == 5'd1 && !final_outstanding) begin
            ended_clear <= 1'b1;
          end
        end
      endcase
    end
  end

  // The operations follow the core's copy while the unit is idle and are
  // fixed at the handshake of the query's first beat at the pins. A beat
  // taken before the previous query's final beat starts its query at that
  // final beat, which then takes the copy held at its handshake. The head
  // register holds such a beat until the ended flags clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_open <= 1'b1;
    end else if (final_taken) begin
      op_open <= !beat_held;
    end else if (port_taken) begin
      op_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    op_held <= op_copy;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_op <= 3'b111;
    end else if (final_taken && beat_held) begin
      cfg_op <= op_held;
    end else if (final_taken || (op_open && !port_taken)) begin
      cfg_op <= op_copy;
    end
  end

  // Busy from the registered handshake of a query's first beat, while it
  // waits in the head register and while its move to the slices is taken
  // into the state, until the final beat has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_outstanding <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (final_request) begin
        final_outstanding <= 1'b1;
      end else if (final_taken) begin
        final_outstanding <= 1'b0;
      end
      busy <= state != QUERY_IDLE || final_outstanding || beat_held || beat_taken;
    end
  end

endmodule
