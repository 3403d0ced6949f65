// Internal probes of the top bench

`timescale 1ns / 1ps

module mgu_probes;
  import mgu_pkg::*;

  localparam int REQUEST_SLOTS = SLICES * REQ_SLOTS;
  localparam int RESPONSE_SLOTS = SLICES * RSP_SLOTS;

  // result lanes
  logic [SLICES-1:0] held_by_final;
  logic [SLICES-1:0] kept_by_final;

  assign held_by_final = mgu_tb.dut.u_result.lane_final_pending & mgu_tb.dut.u_result.head_valid;

  // A lane whose one row neither the skid nor a second entry holds stays occupied
  // through the final-beat term of its next occupancy alone.
  assign kept_by_final = held_by_final & ~mgu_tb.dut.u_result.skid_valid_copy
                         & ~mgu_tb.dut.u_result.staged_valid & ~mgu_tb.dut.u_result.second_valid;

  initial begin
    mgu_tb.final_hold_cycles = 0;
    mgu_tb.final_term_cycles = 0;
  end

  always @(posedge mgu_tb.clk_core) begin
    if (mgu_tb.rst_core_n && held_by_final != '0) begin
      mgu_tb.final_hold_cycles++;
    end
    if (mgu_tb.rst_core_n && kept_by_final != '0) begin
      mgu_tb.final_term_cycles++;
    end
  end

  // free slots and full source pairs of each allocator
  int request_free [SLICES];
  int response_free [SLICES];
  logic [SLICES-1:0] request_pair_full;
  logic [SLICES-1:0] response_pair_full;

  for (genvar index = 0; index < SLICES; index++) begin : g_alloc
    always_comb begin
      request_free[index] = REQUEST_SLOTS;
      response_free[index] = RESPONSE_SLOTS;
      request_pair_full[index] = 1'b0;
      response_pair_full[index] = 1'b0;
      for (int source = 0; source < SLICES; source++) begin
        request_free[index] -= int'(mgu_tb.dut.u_req_xbar.g_alloc[index].u_alloc.slot_count[source]);
        response_free[index] -= int'(mgu_tb.dut.u_rsp_xbar.g_alloc[index].u_alloc.slot_count[source]);
        if (int'(mgu_tb.dut.u_req_xbar.g_alloc[index].u_alloc.slot_count[source]) == REQ_SLOTS) begin
          request_pair_full[index] = 1'b1;
        end
        if (int'(mgu_tb.dut.u_rsp_xbar.g_alloc[index].u_alloc.slot_count[source]) == RSP_SLOTS) begin
          response_pair_full[index] = 1'b1;
        end
      end
    end
  end

  // Sources that hold a request for a pair but no credit for its slots. A slot is
  // free at the allocator some cycles before its credit is back at the source.
  function automatic logic [SLICES-1:0] starved(logic [SLICES-1:0] waiting, logic [SLICES-1:0][1:0] credits);
    for (int index = 0; index < SLICES; index++) begin
      starved[index] = waiting[index] && credits[index] == 2'd0;
    end
  endfunction

  logic [SLICES-1:0][SLICES-1:0] request_starved;
  logic [SLICES-1:0][SLICES-1:0] response_starved;

  assign request_starved[0] = starved(mgu_tb.dut.u_slice_0.u_request.queue_busy, mgu_tb.dut.u_slice_0.u_request.credits);
  assign request_starved[1] = starved(mgu_tb.dut.u_slice_1.u_request.queue_busy, mgu_tb.dut.u_slice_1.u_request.credits);
  assign request_starved[2] = starved(mgu_tb.dut.u_slice_2.u_request.queue_busy, mgu_tb.dut.u_slice_2.u_request.credits);
  assign request_starved[3] = starved(mgu_tb.dut.u_slice_3.u_request.queue_busy, mgu_tb.dut.u_slice_3.u_request.credits);
  assign request_starved[4] = starved(mgu_tb.dut.u_slice_4.u_request.queue_busy, mgu_tb.dut.u_slice_4.u_request.credits);
  assign request_starved[5] = starved(mgu_tb.dut.u_slice_5.u_request.queue_busy, mgu_tb.dut.u_slice_5.u_request.credits);
  assign request_starved[6] = starved(mgu_tb.dut.u_slice_6.u_request.queue_busy, mgu_tb.dut.u_slice_6.u_request.credits);
  assign request_starved[7] = starved(mgu_tb.dut.u_slice_7.u_request.queue_busy, mgu_tb.dut.u_slice_7.u_request.credits);

  assign response_starved[0] = starved(mgu_tb.dut.u_slice_0.u_bank.queue_busy | mgu_tb.dut.u_slice_0.u_bank.read_arrive, mgu_tb.dut.u_slice_0.u_bank.credits);
  assign response_starved[1] = starved(mgu_tb.dut.u_slice_1.u_bank.queue_busy | mgu_tb.dut.u_slice_1.u_bank.read_arrive, mgu_tb.dut.u_slice_1.u_bank.credits);
  assign response_starved[2] = starved(mgu_tb.dut.u_slice_2.u_bank.queue_busy | mgu_tb.dut.u_slice_2.u_bank.read_arrive, mgu_tb.dut.u_slice_2.u_bank.credits);
  assign response_starved[3] = starved(mgu_tb.dut.u_slice_3.u_bank.queue_busy | mgu_tb.dut.u_slice_3.u_bank.read_arrive, mgu_tb.dut.u_slice_3.u_bank.credits);
  assign response_starved[4] = starved(mgu_tb.dut.u_slice_4.u_bank.queue_busy | mgu_tb.dut.u_slice_4.u_bank.read_arrive, mgu_tb.dut.u_slice_4.u_bank.credits);
  assign response_starved[5] = starved(mgu_tb.dut.u_slice_5.u_bank.queue_busy | mgu_tb.dut.u_slice_5.u_bank.read_arrive, mgu_tb.dut.u_slice_5.u_bank.credits);
  assign response_starved[6] = starved(mgu_tb.dut.u_slice_6.u_bank.queue_busy | mgu_tb.dut.u_slice_6.u_bank.read_arrive, mgu_tb.dut.u_slice_6.u_bank.credits);
  assign response_starved[7] = starved(mgu_tb.dut.u_slice_7.u_bank.queue_busy | mgu_tb.dut.u_slice_7.u_bank.read_arrive, mgu_tb.dut.u_slice_7.u_bank.credits);

  // Sends that find another request of the same pair still holding its credit
  // would have waited with one slot a pair.
  function automatic logic [SLICES-1:0] doubled(logic [SLICES-1:0] sent, logic [SLICES-1:0][1:0] credits, int slots);
    for (int index = 0; index < SLICES; index++) begin
      doubled[index] = sent[index] && int'(credits[index]) < slots;
    end
  endfunction

  logic [SLICES-1:0][SLICES-1:0] request_sent;
  logic [SLICES-1:0][SLICES-1:0] response_sent;
  logic [SLICES-1:0][SLICES-1:0] request_doubled;
  logic [SLICES-1:0][SLICES-1:0] response_doubled;

  assign request_sent[0] = mgu_tb.dut.u_slice_0.u_request.grant_select;
  assign request_sent[1] = mgu_tb.dut.u_slice_1.u_request.grant_select;
  assign request_sent[2] = mgu_tb.dut.u_slice_2.u_request.grant_select;
  assign request_sent[3] = mgu_tb.dut.u_slice_3.u_request.grant_select;
  assign request_sent[4] = mgu_tb.dut.u_slice_4.u_request.grant_select;
  assign request_sent[5] = mgu_tb.dut.u_slice_5.u_request.grant_select;
  assign request_sent[6] = mgu_tb.dut.u_slice_6.u_request.grant_select;
  assign request_sent[7] = mgu_tb.dut.u_slice_7.u_request.grant_select;

  assign response_sent[0] = mgu_tb.dut.u_slice_0.u_bank.grant_select;
  assign response_sent[1] = mgu_tb.dut.u_slice_1.u_bank.grant_select;
  assign response_sent[2] = mgu_tb.dut.u_slice_2.u_bank.grant_select;
  assign response_sent[3] = mgu_tb.dut.u_slice_3.u_bank.grant_select;
  assign response_sent[4] = mgu_tb.dut.u_slice_4.u_bank.grant_select;
  assign response_sent[5] = mgu_tb.dut.u_slice_5.u_bank.grant_select;
  assign response_sent[6] = mgu_tb.dut.u_slice_6.u_bank.grant_select;
  assign response_sent[7] = mgu_tb.dut.u_slice_7.u_bank.grant_select;

  assign request_doubled[0] = doubled(request_sent[0], mgu_tb.dut.u_slice_0.u_request.credits, REQ_SLOTS);
  assign request_doubled[1] = doubled(request_sent[1], mgu_tb.dut.u_slice_1.u_request.credits, REQ_SLOTS);
  assign request_doubled[2] = doubled(request_sent[2], mgu_tb.dut.u_slice_2.u_request.credits, REQ_SLOTS);
  assign request_doubled[3] = doubled(request_sent[3], mgu_tb.dut.u_slice_3.u_request.credits, REQ_SLOTS);
  assign request_doubled[4] = doubled(request_sent[4], mgu_tb.dut.u_slice_4.u_request.credits, REQ_SLOTS);
  assign request_doubled[5] = doubled(request_sent[5], mgu_tb.dut.u_slice_5.u_request.credits, REQ_SLOTS);
  assign request_doubled[6] = doubled(request_sent[6], mgu_tb.dut.u_slice_6.u_request.credits, REQ_SLOTS);
  assign request_doubled[7] = doubled(request_sent[7], mgu_tb.dut.u_slice_7.u_request.credits, REQ_SLOTS);

  assign response_doubled[0] = doubled(response_sent[0], mgu_tb.dut.u_slice_0.u_bank.credits, RSP_SLOTS);
  assign response_doubled[1] = doubled(response_sent[1], mgu_tb.dut.u_slice_1.u_bank.credits, RSP_SLOTS);
  assign response_doubled[2] = doubled(response_sent[2], mgu_tb.dut.u_slice_2.u_bank.credits, RSP_SLOTS);
  assign response_doubled[3] = doubled(response_sent[3], mgu_tb.dut.u_slice_3.u_bank.credits, RSP_SLOTS);
  assign response_doubled[4] = doubled(response_sent[4], mgu_tb.dut.u_slice_4.u_bank.credits, RSP_SLOTS);
  assign response_doubled[5] = doubled(response_sent[5], mgu_tb.dut.u_slice_5.u_bank.credits, RSP_SLOTS);
  assign response_doubled[6] = doubled(response_sent[6], mgu_tb.dut.u_slice_6.u_bank.credits, RSP_SLOTS);
  assign response_doubled[7] = doubled(response_sent[7], mgu_tb.dut.u_slice_7.u_bank.credits, RSP_SLOTS);

  // statistics over the run
  longint sampled = 0;
  longint request_sends = 0;
  longint response_sends = 0;
  longint request_second = 0;
  longint response_second = 0;
  longint request_waits = 0;
  longint response_waits = 0;
  longint request_wait_cycles = 0;
  longint response_wait_cycles = 0;
  int request_min [SLICES];
  int response_min [SLICES];
  longint request_zero [SLICES];
  longint response_zero [SLICES];
  longint request_full [SLICES];
  longint response_full [SLICES];
  longint request_zero_any = 0;
  longint response_zero_any = 0;
  longint request_full_any = 0;
  longint response_full_any = 0;

  initial begin
    for (int index = 0; index < SLICES; index++) begin
      request_min[index] = REQUEST_SLOTS;
      response_min[index] = RESPONSE_SLOTS;
      request_zero[index] = 0;
      response_zero[index] = 0;
      request_full[index] = 0;
      response_full[index] = 0;
    end
  end

  // sample every core cycle out of reset
  always @(posedge mgu_tb.clk_core) begin
    bit request_zero_now;
    bit response_zero_now;
    if (mgu_tb.rst_core_n && mgu_tb.checks_on) begin
      sampled++;
      request_zero_now = 1'b0;
      response_zero_now = 1'b0;
      for (int index = 0; index < SLICES; index++) begin
        if (request_free[index] < request_min[index]) begin
          request_min[index] = request_free[index];
        end
        if (response_free[index] < response_min[index]) begin
          response_min[index] = response_free[index];
        end
        if (request_free[index] == 0) begin
          request_zero[index]++;
          request_zero_now = 1'b1;
        end
        if (response_free[index] == 0) begin
          response_zero[index]++;
          response_zero_now = 1'b1;
        end
        if (request_pair_full[index]) begin
          request_full[index]++;
        end
        if (response_pair_full[index]) begin
          response_full[index]++;
        end
      end
      if (request_zero_now) begin
        request_zero_any++;
      end
      if (response_zero_now) begin
        response_zero_any++;
      end
      if (request_pair_full != '0) begin
        request_full_any++;
      end
      if (response_pair_full != '0) begin
        response_full_any++;
      end
      request_sends += $countones(request_sent);
      response_sends += $countones(response_sent);
      request_second += $countones(request_doubled);
      response_second += $countones(response_doubled);
      request_waits += $countones(request_starved);
      response_waits += $countones(response_starved);
      if (request_starved != '0) begin
        request_wait_cycles++;
      end
      if (response_starved != '0) begin
        response_wait_cycles++;
      end
    end
  end

  // report by allocator and in total
  function automatic int lowest(int values [SLICES]);
    int result;
    result = values[0];
    for (int index = 1; index < SLICES; index++) begin
      if (values[index] < result) begin
        result = values[index];
      end
    end
    return result;
  endfunction

  final begin
    $display("PROBE test %s: %0d core cycles sampled", mgu_tb.test_name, sampled);
    for (int index = 0; index < SLICES; index++) begin
      $display("PROBE request allocator %0d: min free %0d of %0d, %0d cycles at zero, %0d cycles with a source's slots full",
               index, request_min[index], REQUEST_SLOTS, request_zero[index], request_full[index]);
    end
    for (int index = 0; index < SLICES; index++) begin
      $display("PROBE response allocator %0d: min free %0d of %0d, %0d cycles at zero, %0d cycles with a source's slots full",
               index, response_min[index], RESPONSE_SLOTS, response_zero[index], response_full[index]);
    end
    $display("PROBE request crossbar: min free %0d, %0d cycles with an allocator at zero, %0d cycles with a source's slots full",
             lowest(request_min), request_zero_any, request_full_any);
    $display("PROBE response crossbar: min free %0d, %0d cycles with an allocator at zero, %0d cycles with a source's slots full",
             lowest(response_min), response_zero_any, response_full_any);
    $display("PROBE request sources: %0d of %0d sends into a pair's second slot, %0d pair-cycles waiting for a credit, in %0d cycles",
             request_second, request_sends, request_waits, request_wait_cycles);
    $display("PROBE response sources: %0d of %0d sends into a pair's second slot, %0d pair-cycles waiting for a credit, in %0d cycles",
             response_second, response_sends, response_waits, response_wait_cycles);
  end

endmodule

bind mgu_tb mgu_probes probes ();
