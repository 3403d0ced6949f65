// List distributor

module mgu_list_dist
  import mgu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // list input pins
  input  logic [255:0]           list_tdata,
  input  logic [31:0]            list_tkeep,
  input  logic [4:0]             list_tdest,
  input  logic                   list_tlast,
  input  logic                   list_tvalid,
  output logic                   list_tready,

  // broadcast to the slices
  output logic                   lin_valid,
  output logic [2:0]             lin_slice,
  output logic [1:0]             lin_list,
  output logic [3:0]             lin_count,
  output logic                   lin_last,
  output logic [255:0]           lin_data,

  // word credits from the slices
  input  logic [SLICES-1:0][3:0] lcr_word,

  // query control
  input  logic                   ended_clear,
  output logic                   port_taken,
  output logic                   beat_held,
  output logic                   beat_taken,
  output logic                   lists_ended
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

  localparam int DESTS = SLICES * LISTS;
  localparam int BEAT_W = 256 + 8 + 5 + 1;
  localparam int CREDIT_W = $clog2(LIST_WORDS + 1);

  logic                            head_valid;
  logic [BEAT_W-1:0]               head_beat;
  logic                            skid_valid;
  logic [BEAT_W-1:0]               skid_beat;
  logic [BEAT_W-1:0]               pin_beat;
  logic [7:0]                      pin_keep;
  logic [3:0]                      pin_count;
  logic [2:0]                      pin_cost;
  logic [DESTS-1:0]                pin_select;
  logic [2:0]                      skid_cost;
  logic [DESTS-1:0]                skid_select;
  logic [2:0]                      head_cost_held;
  logic [DESTS-1:0]                head_select;
  logic                            accept;
  logic                            head_load;

  logic [255:0]                    head_data;
  logic [7:0]                      head_keep;
  logic [4:0]                      head_dest;
  logic                            head_last;
  logic [3:0]                      head_count;
  logic [2:0]                      head_cost;
  logic                            head_ok;
  logic                            take;

  logic [DESTS-1:0][CREDIT_W-1:0]  credit;
  logic [DESTS-1:0][CREDIT_W-1:0]  credit_kept;
  logic [DESTS-1:0][CREDIT_W-1:0]  credit_spent;
  logic [DESTS-1:0][1:0]           busy;
  logic [DESTS-1:0]                ended;
  logic [DESTS-1:0]                returned;
  logic [DESTS-1:0]                list_ready;
  logic [DESTS-1:0]                list_take;
  logic                            clear_local;

  // pack the pins, one keep bit a position
  for (genvar position = 0; position < 8; position++) begin : g_keep
    assign pin_keep[position] = &list_tkeep[4*position +: 4];
  end

  assign pin_beat = {list_tdata, pin_keep, list_tdest, list_tlast};

  // A beat's cost in words and its destination, one-hot, are worked out at
  // the pins and held beside the beat, so that the credit loop below starts
  // from registers (the head's count and decode took 290 ps of that loop at
  // placement in run mgu_top_place_05).
  always_comb begin
    pin_count = '0;
    for (int position = 0; position < 8; position++) begin
      pin_count = pin_count + {3'b000, pin_keep[position]};
    end
  end

  assign pin_cost = 3'((pin_count + 4'd1) >> 1);

  for (genvar dest = 0; dest < DESTS; dest++) begin : g_pin_select
    assign pin_select[dest] = list_tdest == 5'(dest);
  end
  assign accept = list_tvalid && list_tready;

  // Skid pair behind the pins. The ready is its own register, cleared in
  // reset, so that nothing is taken while the logic behind it is held.
  assign head_load = !head_valid || take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      list_tready <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid || accept;
      end
      if (skid_valid && head_load) begin
        skid_valid <= 1'b0;
      end else if (accept && !head_load) begin
        skid_valid <= 1'b1;
      end
      list_tready <= !(skid_valid && !head_load) && !(accept && !head_load);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_beat <= skid_valid ? skid_beat : pin_beat;
      head_cost_held <= skid_valid ? skid_cost : pin_cost;
      head_select <= skid_valid ? skid_select : pin_select;
    end
    if (accept && !head_load) begin
      skid_beat <= pin_beat;
      skid_cost <= pin_cost;
      skid_select <= pin_select;
    end
  end

  // handshake at the pins and a beat waiting, for the query sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_taken <= 1'b0;
    end else begin
      port_taken <= accept;
    end
  end

  assign beat_held = head_valid;

  // decode the head
  assign head_data = head_beat[269:14];
  assign head_keep = head_beat[13:6];
  assign head_dest = head_beat[5:1];
  assign head_last = head_beat[0];

  always_comb begin
    head_count = '0;
    for (int position = 0; position < 8; position++) begin
      head_count = head_count + {3'b000, head_keep[position]};
    end
  end

  // a beat of n positions costs ceil(n/2) words, worked out at the pins
  assign head_cost = head_cost_held;

  // A list takes at most one beat every four cycles, and an ended list
  // waits for the end of the query. Every list compares its own credits
  // with the head's cost, so the head's destination picks one bit.
  for (genvar dest = 0; dest < DESTS; dest++) begin : g_ready
    assign list_ready[dest] = !ended[dest] && busy[dest] == 2'd0 && credit[dest] >= CREDIT_W'(head_cost);
  end

  assign head_ok = |(list_ready & head_select);
  assign take = head_valid && head_ok;

  // register the returned credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '0;
    end else begin
      returned <= lcr_word;
    end
  end

  // Register the clear beside the flags. The query sequencer pulses it a
  // cycle early, so the flags still clear on the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_local <= 1'b0;
    end else begin
      clear_local <= ended_clear;
    end
  end

  // Credits after returns, with and without the head's cost. Each list
  // takes the head on its own ready bit, not on the OR of all 32, since the
  // one-hot select makes the two the same. Through the OR the head's cost
  // reached the credits in 901 ps and missed by 61.1 ps (trial fp6).
  for (genvar dest = 0; dest < DESTS; dest++) begin : g_credit
    assign credit_kept[dest] = credit[dest] + CREDIT_W'(returned[dest]);
    assign credit_spent[dest] = credit_kept[dest] - CREDIT_W'(head_cost);
    assign list_take[dest] = head_valid && head_select[dest] && list_ready[dest];
  end

`ifndef SYNTHESIS
  one_list: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !head_valid || (head_select != '0 && (head_select & (head_select - 1'b1)) == '0));
`endif

  // list state
  always_ff @(posedge clk) begin
    for (int dest = 0; dest < DESTS; dest++) begin
      if (!rst_n) begin
        credit[dest] <= CREDIT_W'(LIST_WORDS);
        busy[dest] <= 2'd0;
        ended[dest] <= 1'b0;
      end else begin
        credit[dest] <= list_take[dest] ? credit_spent[dest] : credit_kept[dest];
        if (list_take[dest]) begin
          busy[dest] <= 2'd3;
        end else if (busy[dest] != 2'd0) begin
          busy[dest] <= busy[dest] - 2'd1;
        end
        if (clear_local) begin
          ended[dest] <= 1'b0;
        end else if (list_take[dest] && head_last) begin
          ended[dest] <= 1'b1;
        end
      end
    end
  end

  // broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lin_valid <= 1'b0;
      beat_taken <= 1'b0;
      lists_ended <= 1'b0;
    end else begin
      lin_valid <= take;
      beat_taken <= take;
      lists_ended <= &ended;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      lin_slice <= head_dest[4:2];
      lin_list <= head_dest[1:0];
      lin_count <= head_count;
      lin_last <= head_last;
      lin_data <= head_data;
    end
  end

endmodule
