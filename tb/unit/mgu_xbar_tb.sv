// Crossbar and allocator unit test

`timescale 1ns / 1ps

module mgu_xbar_tb;
  import mgu_pkg::*;

  logic                    clk;
  logic [SLICES-1:0]       rst_n;

  logic [SLICES-1:0]       req_valid;
  logic [SLICES-1:0][2:0]  req_bank;
  logic [SLICES-1:0][9:0]  req_addr;
  logic [SLICES-1:0][5:0]  req_tag;
  logic [SLICES-1:0][7:0]  req_credit;
  logic [SLICES-1:0]       bank_valid;
  logic [SLICES-1:0][2:0]  bank_src;
  logic [SLICES-1:0][9:0]  bank_addr;
  logic [SLICES-1:0][5:0]  bank_tag;

  logic [SLICES-1:0]       rsp_valid;
  logic [SLICES-1:0][2:0]  rsp_dest;
  logic [SLICES-1:0][5:0]  rsp_tag;
  logic [SLICES-1:0][63:0] rsp_data;
  logic [SLICES-1:0][7:0]  rsp_credit;
  logic [SLICES-1:0]       rsp_seen;
  logic [SLICES-1:0][2:0]  rsp_seen_dest;
  logic [SLICES-1:0]       ret_valid;
  logic [SLICES-1:0][5:0]  ret_tag;
  logic [SLICES-1:0][63:0] ret_data;

  int errors;
  int cycle;
  int expect_latency;

  // per (source, bank) slot credits as a slice keeps them
  int slot_credit [SLICES][SLICES];
  int credit_pulses [SLICES][SLICES];
  int grant_log [$];
  int ret_log [$];

  mgu_req_xbar u_req_xbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .alloc_rst_n   (rst_n),
    .req_valid     (req_valid),
    .req_bank      (req_bank),
    .req_addr      (req_addr),
    .req_tag       (req_tag),
    .req_credit    (req_credit),
    .rsp_seen      (rsp_seen),
    .rsp_seen_dest (rsp_seen_dest),
    .bank_valid    (bank_valid),
    .bank_src      (bank_src),
    .bank_addr     (bank_addr),
    .bank_tag      (bank_tag)
  );

  mgu_rsp_xbar u_rsp_xbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .alloc_rst_n   (rst_n),
    .rsp_valid     (rsp_valid),
    .rsp_dest      (rsp_dest),
    .rsp_tag       (rsp_tag),
    .rsp_data      (rsp_data),
    .rsp_credit    (rsp_credit),
    .rsp_seen      (rsp_seen),
    .rsp_seen_dest (rsp_seen_dest),
    .ret_valid     (ret_valid),
    .ret_tag       (ret_tag),
    .ret_data      (ret_data)
  );

  // clock and cycle count
  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // monitor grants, returns and credits
  always @(posedge clk) begin
    for (int bank = 0; bank < SLICES; bank++) begin
      if (bank_valid[bank]) begin
        grant_log.push_back(cycle * 64 + bank * 8 + int'(bank_src[bank]));
      end
      if (ret_valid[bank]) begin
        ret_log.push_back(cycle * 64 + bank * 8 + int'(ret_tag[bank][2:0]));
      end
    end
    for (int source = 0; source < SLICES; source++) begin
      for (int bank = 0; bank < SLICES; bank++) begin
        if (req_credit[source][bank]) begin
          credit_pulses[source][bank]++;
          slot_credit[source][bank]++;
        end
      end
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic idle_inputs();
    req_valid = '0;
    rsp_valid = '0;
  endtask

  task automatic send_request(input int source, input int bank, input int tag);
    check(slot_credit[source][bank] > 0, $sformatf("source %0d sends to bank %0d without a slot credit", source, bank));
    slot_credit[source][bank]--;
    req_valid[source] = 1'b1;
    req_bank[source] = 3'(bank);
    req_addr[source] = 10'(100 + tag);
    req_tag[source] = 6'(tag);
  endtask

  task automatic send_response(input int source, input int dest, input int tag);
    rsp_valid[source] = 1'b1;
    rsp_dest[source] = 3'(dest);
    rsp_tag[source] = 6'(tag);
    rsp_data[source] = {32'(source), 32'(tag)};
  endtask

  task automatic step(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #0.1;
      idle_inputs();
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    if (!$value$plusargs("expect_latency=%d", expect_latency)) begin
      expect_latency = 4;
    end
    for (int source = 0; source < SLICES; source++) begin
      for (int bank = 0; bank < SLICES; bank++) begin
        slot_credit[source][bank] = REQ_SLOTS;
        credit_pulses[source][bank] = 0;
      end
    end
    idle_inputs();
    req_bank = '0;
    req_addr = '0;
    req_tag = '0;
    rsp_dest = '0;
    rsp_tag = '0;
    rsp_data = '0;
    rst_n = '0;
    step(3);
    rst_n = '1;
    step(2);

    // request latency, slice 0 to bank 7
    $display("test: request latency, slice 0 to bank 7");
    begin
      int start;
      grant_log.delete();
      start = cycle;
      send_request(0, 7, 5);
      step(12);
      check(grant_log.size() == 1, "one grant expected");
      if (grant_log.size() == 1) begin
        check(grant_log[0] / 64 - start == expect_latency, $sformatf("grant after %0d cycles", grant_log[0] / 64 - start));
        check(grant_log[0] % 64 == 7 * 8 + 0, "grant to bank 7 from source 0");
        $display("  req_ to bank_ latency: %0d cycles", grant_log[0] / 64 - start);
      end
      check(credit_pulses[0][7] == 1, "slot credit returned");
    end

    // response latency, bank 7 to slice 0
    $display("test: response latency, bank 7 to slice 0");
    begin
      int start;
      ret_log.delete();
      start = cycle;
      send_response(7, 0, 3);
      step(12);
      check(ret_log.size() == 1, "one return expected");
      if (ret_log.size() == 1) begin
        check(ret_log[0] / 64 - start == expect_latency, $sformatf("return after %0d cycles", ret_log[0] / 64 - start));
        $display("  rsp_ to ret_ latency: %0d cycles", ret_log[0] / 64 - start);
      end
      check(ret_data[0] == {32'd7, 32'd3}, "return payload");
    end

    // round robin at one bank
    $display("test: round robin, eight sources to bank 3");
    begin
      grant_log.delete();
      send_request(2, 3, 1);
      step(8);
      grant_log.delete();
      for (int source = 0; source < SLICES; source++) begin
        send_request(source, 3, 10 + source);
      end
      step(16);
      check(grant_log.size() == 8, $sformatf("eight grants expected, saw %0d", grant_log.size()));
      for (int index = 0; index < grant_log.size(); index++) begin
        check(grant_log[index] % 8 == (3 + index) % 8, $sformatf("grant %0d went to source %0d", index, grant_log[index] % 8));
        if (index > 0) begin
          check(grant_log[index] / 64 == grant_log[index - 1] / 64 + 1, "grants on consecutive cycles");
        end
      end
    end

    // slots per source: a source may keep REQ_SLOTS requests waiting
    $display("test: slot credits under contention");
    begin
      grant_log.delete();
      for (int round = 0; round < REQ_SLOTS; round++) begin
        for (int source = 0; source < SLICES; source++) begin
          send_request(source, 6, 20 + source);
        end
        step(1);
      end
      step(24);
      check(grant_log.size() == SLICES * REQ_SLOTS, $sformatf("all slot requests granted, saw %0d", grant_log.size()));
      for (int source = 0; source < SLICES; source++) begin
        check(slot_credit[source][6] == REQ_SLOTS, $sformatf("source %0d got its slot credits back", source));
      end
    end

    // response-queue credit rule
    $display("test: response-queue credit, source 1 at bank 4");
    begin
      int sent;
      grant_log.delete();
      sent = 0;
      for (int index = 0; index < 40; index++) begin
        if (slot_credit[1][4] > 0 && sent < QUEUE_DEPTH + 3) begin
          send_request(1, 4, sent);
          sent++;
        end
        step(1);
      end
      check(grant_log.size() == QUEUE_DEPTH, $sformatf("grants stop at QUEUE_DEPTH, saw %0d", grant_log.size()));
      $display("  grants without responses: %0d", grant_log.size());

      // wrong destination returns nothing
      send_response(4, 2, 0);
      step(12);
      check(grant_log.size() == QUEUE_DEPTH, "a response to another destination frees no credit");

      // each response from bank 4 to slice 1 frees one grant
      send_response(4, 1, 0);
      step(12);
      check(grant_log.size() == QUEUE_DEPTH + 1, $sformatf("one more grant after one response, saw %0d", grant_log.size()));
      send_response(4, 1, 1);
      step(1);
      send_response(4, 1, 2);
      step(12);
      check(sent == QUEUE_DEPTH + REQ_SLOTS, $sformatf("source stalls on slot credits after %0d requests", sent));
      check(grant_log.size() == sent, $sformatf("all requests granted after responses, saw %0d", grant_log.size()));
      // Answer only the grants still open, because more responses would
      // wrap the bank's credit count for this source.
      for (int index = 3; index < grant_log.size(); index++) begin
        send_response(4, 1, index);
        step(1);
      end
      step(12);
    end

    // round robin at one destination
    $display("test: round robin, eight banks to slice 5");
    begin
      ret_log.delete();
      for (int source = 0; source < SLICES; source++) begin
        send_response(source, 5, source);
      end
      step(1);
      for (int source = 0; source < SLICES; source++) begin
        send_response(source, 5, source);
      end
      step(24);
      check(ret_log.size() == 2 * SLICES, $sformatf("sixteen returns expected, saw %0d", ret_log.size()));
      for (int index = 1; index < ret_log.size(); index++) begin
        check(ret_log[index] / 64 == ret_log[index - 1] / 64 + 1, "returns on consecutive cycles");
      end
      foreach (ret_log[index]) begin
        check(ret_log[index] % 8 == index % 8, $sformatf("return %0d came from bank %0d", index, ret_log[index] % 8));
      end
      for (int source = 0; source < SLICES; source++) begin
        int count;
        count = 0;
        foreach (ret_log[index]) begin
          if (ret_log[index] % 8 == source) begin
            count++;
          end
        end
        check(count == 2, $sformatf("bank %0d returned twice", source));
      end
    end

    if (errors == 0) begin
      $display("UNIT PASS mgu_xbar_tb");
    end else begin
      $display("UNIT FAIL mgu_xbar_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
