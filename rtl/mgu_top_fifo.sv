// Register FIFO for slots and lanes

module mgu_top_fifo #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             second_valid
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

  localparam int POINTER_W = $clog2(DEPTH);

  logic [WIDTH-1:0]     entries [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;

  // pointers and fill count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  // head
  assign head_valid = count != '0;
  assign head_data = entries[read_pointer];

  // an entry behind the head
  assign second_valid = count > (POINTER_W + 1)'(1);

  // The sender holds a credit for every entry, so a full FIFO is never pushed.
`ifndef SYNTHESIS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(push && !pop && count == (POINTER_W + 1)'(DEPTH)));
`endif
`ifndef SYNTHESIS
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(pop && count == '0));
`endif

endmodule
