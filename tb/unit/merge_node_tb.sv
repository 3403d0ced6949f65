// Merge node unit test

module merge_node_tb;

  localparam logic [32:0] ENDED = {33{1'b1}};

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        restart = 1'b0;
  logic        op = 1'b0;

  logic        a_valid = 1'b0;
  logic [31:0] a_data = '0;
  logic [32:0] a_floor = '0;
  logic        a_ready;
  logic        b_valid = 1'b0;
  logic [31:0] b_data = '0;
  logic [32:0] b_floor = '0;
  logic        b_ready;
  logic        out_valid;
  logic [31:0] out_data;
  logic [32:0] out_floor;
  logic        out_ready = 1'b0;
  logic        idle;

  mgu_merge_node dut (
    .clk_core   (clk),
    .rst_core_n (rst_n),
    .restart    (restart),
    .op         (op),
    .a_valid    (a_valid),
    .a_data     (a_data),
    .a_floor    (a_floor),
    .a_ready    (a_ready),
    .b_valid    (b_valid),
    .b_data     (b_data),
    .b_floor    (b_floor),
    .b_ready    (b_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_floor  (out_floor),
    .out_ready  (out_ready),
    .idle       (idle)
  );

  always #5 clk = ~clk;

  // scenario settings
  int unsigned list_a [$];
  int unsigned list_b [$];
  int          gap_percent;
  int          stall_percent;
  int          stall_length;
  int          errors = 0;

  // source state
  int          next_a;
  int          next_b;
  logic [32:0] taken_a;
  logic [32:0] taken_b;

  // results
  int unsigned got [$];
  int          emit_cycle [$];
  int          appear_cycle;
  logic        held;
  logic [32:0] floor_trace [$];
  int          cycle;
  int          stall_left;

  function automatic logic [32:0] pick_floor(logic [32:0] low, logic [32:0] high, logic [32:0] previous);
    logic [32:0] choice;
    choice = low;
    if (high > low) begin
      choice = low + 33'($urandom_range(0, 32'(high - low)));
    end
    if (choice < previous) begin
      choice = previous;
    end
    return choice;
  endfunction

  // drive one source for the next cycle
  task automatic drive_source(input int unsigned list [$], ref int next, ref logic [32:0] taken,
                              ref logic valid, ref logic [31:0] data, ref logic [32:0] floor_value, input logic ready);
    logic [32:0] high;
    if (valid && ready) begin
      taken = {1'b0, data} + 33'd1;
      valid = 1'b0;
    end
    if (!valid && (next < list.size()) && ($urandom_range(0, 99) >= gap_percent)) begin
      data = list[next];
      valid = 1'b1;
      next++;
    end
    if (!valid && (next >= list.size())) begin
      floor_value = ENDED;
    end else begin
      high = valid ? {1'b0, data} : {1'b0, list[next]};
      floor_value = pick_floor(taken, high, floor_value);
    end
  endtask

  function automatic void reference(output int unsigned expect_list [$]);
    int i;
    int j;
    expect_list = {};
    i = 0;
    j = 0;
    while ((i < list_a.size()) || (j < list_b.size())) begin
      if ((j >= list_b.size()) || ((i < list_a.size()) && (list_a[i] < list_b[j]))) begin
        if (op) begin
          expect_list.push_back(list_a[i]);
        end
        i++;
      end else if ((i >= list_a.size()) || (list_b[j] < list_a[i])) begin
        if (op) begin
          expect_list.push_back(list_b[j]);
        end
        j++;
      end else begin
        expect_list.push_back(list_a[i]);
        i++;
        j++;
      end
    end
  endfunction

  function automatic void make_list(output int unsigned list [$], input int length, input int step, input int unsigned start);
    int unsigned value;
    list = {};
    value = start;
    for (int n = 0; n < length; n++) begin
      value = value + 1 + $urandom_range(0, step - 1);
      list.push_back(value);
    end
  endfunction

  task automatic run_case(input string name, input logic case_op, input int limit, output int cycles_used);
    int unsigned expect_list [$];
    int first;
    int last;
    int errors_before;
    errors_before = errors;
    op = case_op;
    restart = 1'b1;
    a_valid = 1'b0;
    b_valid = 1'b0;
    a_floor = '0;
    b_floor = '0;
    @(posedge clk);
    #1;
    restart = 1'b0;
    next_a = 0;
    next_b = 0;
    taken_a = '0;
    taken_b = '0;
    got = {};
    emit_cycle = {};
    floor_trace = {};
    stall_left = 0;
    held = 1'b0;
    appear_cycle = 0;
    cycle = 0;
    first = -1;
    last = -1;
    while (cycle < limit) begin
      // sample outputs before the edge
      floor_trace.push_back(out_floor);
      if (out_valid && !held) begin
        appear_cycle = cycle;
      end
      held = out_valid && !out_ready;
      if (out_valid && out_ready) begin
        got.push_back(out_data);
        emit_cycle.push_back(appear_cycle);
        if (first < 0) begin
          first = cycle;
        end
        last = cycle;
      end
      if (idle && (next_a >= list_a.size()) && (next_b >= list_b.size()) && !a_valid && !b_valid) begin
        break;
      end
      @(posedge clk);
      #1;
      cycle++;
      drive_source(list_a, next_a, taken_a, a_valid, a_data, a_floor, a_ready);
      drive_source(list_b, next_b, taken_b, b_valid, b_data, b_floor, b_ready);
      if (stall_left > 0) begin
        stall_left--;
        out_ready = 1'b0;
      end else if ($urandom_range(0, 99) < stall_percent) begin
        stall_left = stall_length - 1;
        out_ready = 1'b0;
      end else begin
        out_ready = 1'b1;
      end
    end
    // the floor follows the heads by one edge
    @(posedge clk);
    #1;
    cycles_used = (last >= first) ? (last - first + 1) : 0;
    reference(expect_list);
    if (cycle >= limit) begin
      $display("FAIL %s: no end after %0d cycles (got %0d of %0d rows)", name, limit, got.size(), expect_list.size());
      errors++;
    end else if (got != expect_list) begin
      $display("FAIL %s: %0d rows, expected %0d", name, got.size(), expect_list.size());
      for (int n = 0; (n < got.size()) && (n < expect_list.size()); n++) begin
        if (got[n] != expect_list[n]) begin
          $display("  first difference at row %0d: %0d, expected %0d", n, got[n], expect_list[n]);
          break;
        end
      end
      errors++;
    end else if (out_floor != ENDED) begin
      $display("FAIL %s: output floor %h at the end", name, out_floor);
      errors++;
    end else begin
      // every row enters the output register at or above every floor shown before it
      for (int n = 0; n < got.size(); n++) begin
        for (int t = 0; t <= emit_cycle[n]; t++) begin
          if ({1'b0, got[n]} < floor_trace[t]) begin
            $display("FAIL %s: row %0d entering at cycle %0d is below the floor %0d of cycle %0d", name, got[n], emit_cycle[n], floor_trace[t], t);
            errors++;
            n = got.size();
            break;
          end
        end
      end
      if (errors == errors_before) begin
        $display("pass %s: %0d rows in %0d cycles", name, got.size(), cycle);
      end
    end
  endtask

  int used;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("merge node unit test, seed %0d", seed);
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // full rate, disjoint union and equal intersect
    gap_percent = 0;
    stall_percent = 0;
    stall_length = 1;
    list_a = {};
    list_b = {};
    for (int n = 0; n < 200; n++) begin
      list_a.push_back(2 * n);
      list_b.push_back(2 * n + 1);
    end
    run_case("union interleaved at full rate", 1'b1, 2000, used);
    if (used != 400) begin
      $display("FAIL union interleaved rate: 400 rows took %0d cycles", used);
      errors++;
    end
    list_a = {};
    list_b = {};
    for (int n = 0; n < 200; n++) begin
      list_a.push_back(n);
      list_b.push_back(1000 + n);
    end
    run_case("union of separate ranges at full rate", 1'b1, 2000, used);
    if (used != 400) begin
      $display("FAIL union separate rate: 400 rows took %0d cycles", used);
      errors++;
    end
    list_b = list_a;
    run_case("intersect of equal lists at full rate", 1'b0, 2000, used);
    if (used != 200) begin
      $display("FAIL intersect equal rate: 200 rows took %0d cycles", used);
      errors++;
    end

    // ends and empty lists
    list_a = {};
    list_b = {};
    run_case("union of two empty lists", 1'b1, 100, used);
    run_case("intersect of two empty lists", 1'b0, 100, used);
    list_a = {5, 9, 12};
    run_case("union with one empty list", 1'b1, 100, used);
    run_case("intersect with one empty list drains", 1'b0, 100, used);
    list_a = {0, 32'hFFFF_FFFF};
    list_b = {0, 7, 32'hFFFF_FFFF};
    run_case("union at position limits", 1'b1, 100, used);
    run_case("intersect at position limits", 1'b0, 100, used);

    // random lists with gaps, floors and stalls
    for (int trial = 0; trial < 40; trial++) begin
      make_list(list_a, $urandom_range(0, 300), 1 + $urandom_range(0, 7), $urandom_range(0, 50));
      if (trial % 4 == 0) begin
        list_b = list_a;
      end else begin
        make_list(list_b, $urandom_range(0, 300), 1 + $urandom_range(0, 7), $urandom_range(0, 50));
      end
      gap_percent = (trial % 3 == 0) ? 0 : $urandom_range(10, 90);
      stall_percent = (trial % 5 == 0) ? 0 : $urandom_range(5, 40);
      stall_length = (trial % 2 == 0) ? 1 : 20;
      run_case($sformatf("random trial %0d union", trial), 1'b1, 40000, used);
      run_case($sformatf("random trial %0d intersect", trial), 1'b0, 40000, used);
    end

    // long silent stretch on one input while the other discards
    gap_percent = 0;
    stall_percent = 0;
    list_a = {};
    list_b = {};
    for (int n = 0; n < 500; n++) begin
      list_a.push_back(n);
    end
    list_b = {600};
    run_case("intersect discards below a sparse input", 1'b0, 2000, used);

    if (errors == 0) begin
      $display("MERGE NODE PASS");
    end else begin
      $display("MERGE NODE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
