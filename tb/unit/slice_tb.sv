// Slice unit test with a behavioural top

module slice_tb;
  import mgu_pkg::*;

  localparam int SLICE = 5;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         lin_valid = 1'b0;
  logic [2:0]   lin_slice = '0;
  logic [1:0]   lin_list = '0;
  logic [3:0]   lin_count = '0;
  logic         lin_last = 1'b0;
  logic [255:0] lin_data = '0;
  logic [3:0]   lcr_word;
  logic         req_valid;
  logic [2:0]   req_bank;
  logic [9:0]   req_addr;
  logic [5:0]   req_tag;
  logic [7:0]   req_credit = '0;
  logic         bank_valid = 1'b0;
  logic [2:0]   bank_src = '0;
  logic [9:0]   bank_addr = '0;
  logic [5:0]   bank_tag = '0;
  logic         rsp_valid;
  logic [2:0]   rsp_dest;
  logic [5:0]   rsp_tag;
  logic [63:0]  rsp_data;
  logic [7:0]   rsp_credit = '0;
  logic         ret_valid = 1'b0;
  logic [5:0]   ret_tag = '0;
  logic [63:0]  ret_data = '0;
  logic         fill_valid = 1'b0;
  logic [9:0]   fill_addr = '0;
  logic [63:0]  fill_data = '0;
  logic         lane_valid;
  logic [31:0]  lane_pos;
  logic [63:0]  lane_data;
  logic         lane_credit = 1'b0;
  logic [2:0]   cfg_op = '0;
  logic [1:0]   cfg_half_valid = '0;
  logic [39:0]  cfg_half_seg = '0;
  logic         cfg_restart = 1'b0;
  logic [19:0]  sts_low_seg;
  logic         sts_done;
  logic [1:0]   sts_half_idle;
  logic [7:0]   scan_out;

  mgu_slice dut (
    .clk_core       (clk),
    .rst_core_n     (rst_n),
    .slice_id       (3'(SLICE)),
    .lin_valid      (lin_valid),
    .lin_slice      (lin_slice),
    .lin_list       (lin_list),
    .lin_count      (lin_count),
    .lin_last       (lin_last),
    .lin_data       (lin_data),
    .lcr_word       (lcr_word),
    .req_valid      (req_valid),
    .req_bank       (req_bank),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .req_credit     (req_credit),
    .bank_valid     (bank_valid),
    .bank_src       (bank_src),
    .bank_addr      (bank_addr),
    .bank_tag       (bank_tag),
    .rsp_valid      (rsp_valid),
    .rsp_dest       (rsp_dest),
    .rsp_tag        (rsp_tag),
    .rsp_data       (rsp_data),
    .rsp_credit     (rsp_credit),
    .ret_valid      (ret_valid),
    .ret_tag        (ret_tag),
    .ret_data       (ret_data),
    .fill_valid     (fill_valid),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .lane_valid     (lane_valid),
    .lane_pos       (lane_pos),
    .lane_data      (lane_data),
    .lane_credit    (lane_credit),
    .cfg_op         (cfg_op),
    .cfg_half_valid (cfg_half_valid),
    .cfg_half_seg   (cfg_half_seg),
    .cfg_restart    (cfg_restart),
    .sts_low_seg    (sts_low_seg),
    .sts_done       (sts_done),
    .sts_half_idle  (sts_half_idle),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  always #5 clk = ~clk;

  function automatic logic [63:0] payload(input logic [31:0] position);
    return {~position, position ^ 32'h5A5A_A5A5};
  endfunction

  // test knobs
  int errors = 0;
  int cycle = 0;
  int seed;
  int contention;
  int lane_hold_percent;
  int rsp_hold_percent;
  int other_traffic_percent;
  int list_gap_percent;

  // lists of the current query
  int unsigned lists [4][$];
  int unsigned expect_rows [$];
  int          sent_words [4];
  int          beat_next [4];
  int          list_credit [4];
  int          list_busy [4];
  logic [32:0] order_key [4];
  int          rows_seen;

  // requests in flight, by the cycle that they reach their stage
  typedef struct {
    int          due;
    logic [2:0]  src;
    logic [9:0]  addr;
    logic [5:0]  tag;
    logic [63:0] data;
  } item_t;

  item_t own_bank [$];
  item_t returns [$];
  int    req_credit_due [8][$];
  int    rsp_credit_due [8][$];
  int    lane_credit_due [$];
  int    rsp_queue_credit [8];
  item_t other_expect [8][$];
  int    first_lin_cycle;
  int    first_req_cycle;
  int    first_bank_cycle;
  int    first_rsp_cycle;
  int    first_ret_cycle;
  int    first_lane_cycle;
  int    window_start;
  int    window_end;

  function automatic int unsigned row_of(input logic [2:0] bank, input logic [9:0] addr);
    logic [19:0] segment;
    segment = cfg_half_seg[20*addr[9] +: 20];
    return {segment[19:1], addr[9], addr[8:0], bank};
  endfunction

  function automatic logic contains(input int unsigned list [$], input int unsigned value);
    foreach (list[i]) begin
      if (list[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // expected root output
  function automatic void merge_lists(input logic [2:0] op, output int unsigned rows [$]);
    int unsigned side [2][$];
    for (int leaf = 0; leaf < 2; leaf++) begin
      side[leaf] = {};
      foreach (lists[2*leaf][i]) begin
        if (op[leaf] || contains(lists[2*leaf+1], lists[2*leaf][i])) begin
          side[leaf].push_back(lists[2*leaf][i]);
        end
      end
      if (op[leaf]) begin
        foreach (lists[2*leaf+1][i]) begin
          side[leaf].push_back(lists[2*leaf+1][i]);
        end
      end
      side[leaf] = side[leaf].unique();
      side[leaf].sort();
    end
    rows = {};
    foreach (side[0][i]) begin
      if (op[2] || contains(side[1], side[0][i])) begin
        rows.push_back(side[0][i]);
      end
    end
    if (op[2]) begin
      foreach (side[1][i]) begin
        rows.push_back(side[1][i]);
      end
    end
    rows = rows.unique();
    rows.sort();
  endfunction

  // random list of this slice's positions in two segments
  function automatic void make_list(output int unsigned list [$], input int length, input int unsigned first_segment, input int segments, input int spread);
    int unsigned pick [$];
    int unsigned value;
    pick = {};
    for (int n = 0; n < length; n++) begin
      value = (first_segment + $urandom_range(0, segments - 1)) * 4096 + SLICE * 512 + $urandom_range(0, spread - 1);
      pick.push_back(value);
    end
    list = pick.unique();
    list.sort();
  endfunction

  // fill one segment into this slice's bank
  task automatic fill_segment(input int unsigned segment);
    for (int r = SLICE; r < 4096; r += 8) begin
      fill_valid = 1'b1;
      fill_addr = {segment[0], 9'(r >> 3)};
      fill_data = payload(segment * 4096 + r);
      @(posedge clk);
      #1;
      cycle++;
    end
    fill_valid = 1'b0;
  endtask

  // fill one segment while the query runs
  task automatic fill_running(input int unsigned segment);
    for (int r = SLICE; r < 4096; r += 8) begin
      fill_valid = 1'b1;
      fill_addr = {segment[0], 9'(r >> 3)};
      fill_data = payload(segment * 4096 + r);
      step();
    end
    fill_valid = 1'b0;
    cfg_half_seg[20*segment[0] +: 20] = 20'(segment);
    cfg_half_valid[segment[0]] = 1'b1;
  endtask

  // one beat for the list with the lowest key, if it may go
  task automatic drive_lists();
    int chosen;
    int count;
    int words;
    lin_valid = 1'b0;
    chosen = -1;
    for (int k = 0; k < 4; k++) begin
      if (list_busy[k] > 0) begin
        list_busy[k]--;
      end
      if (beat_next[k] >= 0) begin
        if ((chosen < 0) || (order_key[k] < order_key[chosen])) begin
          chosen = k;
        end
      end
    end
    if ((chosen < 0) || ($urandom_range(0, 99) < list_gap_percent)) begin
      return;
    end
    count = lists[chosen].size() - beat_next[chosen];
    if (count > 8) begin
      count = 8;
    end
    words = (count + 1) / 2;
    if ((list_busy[chosen] > 0) || (list_credit[chosen] < words)) begin
      return;
    end
    lin_valid = 1'b1;
    if (first_lin_cycle < 0) begin
      first_lin_cycle = cycle;
    end
    lin_slice = 3'(SLICE);
    lin_list = 2'(chosen);
    lin_count = 4'(count);
    lin_last = (beat_next[chosen] + count) == lists[chosen].size();
    lin_data = '0;
    for (int i = 0; i < count; i++) begin
      lin_data[32*i +: 32] = lists[chosen][beat_next[chosen] + i];
    end
    list_credit[chosen] -= words;
    list_busy[chosen] = 4;
    if (count > 0) begin
      order_key[chosen] = {1'b0, lists[chosen][beat_next[chosen] + count - 1]};
    end
    beat_next[chosen] += count;
    if (lin_last) begin
      beat_next[chosen] = -1;
    end
  endtask

  // everything the top does in one cycle
  task automatic step();
    int pick;
    item_t entry;
    @(posedge clk);
    #1;
    cycle++;

    // list credits back
    for (int k = 0; k < 4; k++) begin
      list_credit[k] += int'(lcr_word[k]);
      if (list_credit[k] > LIST_WORDS) begin
        $display("FAIL cycle %0d: list %0d returned more than %0d credits", cycle, k, LIST_WORDS);
        errors++;
      end
    end

    // request leaves the slice
    if (req_valid) begin
      if (first_req_cycle < 0) begin
        first_req_cycle = cycle;
      end
      if (!cfg_half_valid[req_addr[9]]) begin
        $display("FAIL cycle %0d: request for invalid half %0d", cycle, req_addr[9]);
        errors++;
      end
      entry.src = 3'(SLICE);
      entry.addr = req_addr;
      entry.tag = req_tag;
      entry.data = payload(row_of(req_bank, req_addr));
      entry.due = cycle + 4 + ((contention > 0) ? $urandom_range(0, contention) : 0);
      req_credit_due[req_bank].push_back(entry.due + 4);
      if (req_bank == 3'(SLICE)) begin
        own_bank.push_back(entry);
      end else begin
        entry.due = entry.due + 7 + ((contention > 0) ? $urandom_range(0, contention) : 0);
        returns.push_back(entry);
      end
    end

    // requests from other slices to this bank
    if ((cfg_half_valid != 2'b00) && ($urandom_range(0, 99) < other_traffic_percent)) begin
      entry.src = 3'($urandom_range(0, 7));
      if (entry.src != 3'(SLICE)) begin
        entry.addr = {cfg_half_valid[1] && (!cfg_half_valid[0] || $urandom_range(0, 1) == 1), 9'($urandom_range(0, 511))};
        entry.tag = 6'($urandom_range(0, 63));
        entry.data = payload(row_of(3'(SLICE), entry.addr));
        entry.due = cycle + 1;
        own_bank.push_back(entry);
      end
    end

    // bank allocator: oldest due request whose destination has a queue credit
    bank_valid = 1'b0;
    for (int i = 0; i < own_bank.size(); i++) begin
      if ((own_bank[i].due <= cycle) && (rsp_queue_credit[own_bank[i].src] > 0)) begin
        bank_valid = 1'b1;
        bank_src = own_bank[i].src;
        bank_addr = own_bank[i].addr;
        bank_tag = own_bank[i].tag;
        rsp_queue_credit[own_bank[i].src]--;
        if (own_bank[i].src != 3'(SLICE)) begin
          other_expect[own_bank[i].src].push_back(own_bank[i]);
        end
        if (first_bank_cycle < 0) begin
          first_bank_cycle = cycle;
        end
        own_bank.delete(i);
        break;
      end
    end

    // response leaves the bank
    if (rsp_valid) begin
      if (first_rsp_cycle < 0) begin
        first_rsp_cycle = cycle;
      end
      rsp_queue_credit[rsp_dest]++;
      pick = cycle + 1;
      if ($urandom_range(0, 99) < rsp_hold_percent) begin
        pick = cycle + $urandom_range(2, 30);
      end
      rsp_credit_due[rsp_dest].push_back(pick);
      if (rsp_dest == 3'(SLICE)) begin
        entry.src = 3'(SLICE);
        entry.tag = rsp_tag;
        entry.data = rsp_data;
        entry.due = cycle + 4 + ((contention > 0) ? $urandom_range(0, contention) : 0);
        returns.push_back(entry);
      end else if (other_expect[rsp_dest].size() == 0) begin
        $display("FAIL cycle %0d: unexpected response for slice %0d", cycle, rsp_dest);
        errors++;
      end else begin
        entry = other_expect[rsp_dest].pop_front();
        if ((rsp_tag != entry.tag) || (rsp_data != entry.data)) begin
          $display("FAIL cycle %0d: response for slice %0d tag %0d data %h, expected tag %0d data %h", cycle, rsp_dest, rsp_tag, rsp_data, entry.tag, entry.data);
          errors++;
        end
      end
    end

    // destination allocator: any due return, in random order under contention
    ret_valid = 1'b0;
    pick = -1;
    for (int i = 0; i < returns.size(); i++) begin
      if (returns[i].due <= cycle) begin
        if ((pick < 0) || ((contention > 0) && ($urandom_range(0, 1) == 1))) begin
          pick = i;
        end
      end
    end
    if (pick >= 0) begin
      ret_valid = 1'b1;
      ret_tag = returns[pick].tag;
      ret_data = returns[pick].data;
      if (first_ret_cycle < 0) begin
        first_ret_cycle = cycle;
      end
      returns.delete(pick);
    end

    // credit pulses
    for (int b = 0; b < 8; b++) begin
      req_credit[b] = 1'b0;
      rsp_credit[b] = 1'b0;
      if ((req_credit_due[b].size() > 0) && (req_credit_due[b][0] <= cycle)) begin
        req_credit[b] = 1'b1;
        void'(req_credit_due[b].pop_front());
      end
      rsp_credit_due[b].sort();
      if ((rsp_credit_due[b].size() > 0) && (rsp_credit_due[b][0] <= cycle)) begin
        rsp_credit[b] = 1'b1;
        void'(rsp_credit_due[b].pop_front());
      end
    end

    // result lane
    lane_credit = 1'b0;
    if (lane_valid) begin
      if (first_lane_cycle < 0) begin
        first_lane_cycle = cycle;
      end
      if (rows_seen >= expect_rows.size()) begin
        $display("FAIL cycle %0d: extra row %h", cycle, lane_pos);
        errors++;
      end else if ((lane_pos != expect_rows[rows_seen]) || (lane_data != payload(expect_rows[rows_seen]))) begin
        $display("FAIL cycle %0d: row %0d is %h / %h, expected %h / %h", cycle, rows_seen, lane_pos, lane_data, expect_rows[rows_seen], payload(expect_rows[rows_seen]));
        errors++;
      end
      rows_seen++;
      if (rows_seen == 100) begin
        window_start = cycle;
      end
      if (rows_seen == 400) begin
        window_end = cycle;
      end
      pick = cycle + 1;
      if ($urandom_range(0, 99) < lane_hold_percent) begin
        pick = cycle + $urandom_range(2, 25);
      end
      lane_credit_due.push_back(pick);
    end
    lane_credit_due.sort();
    if ((lane_credit_due.size() > 0) && (lane_credit_due[0] <= cycle)) begin
      lane_credit = 1'b1;
      void'(lane_credit_due.pop_front());
    end

    drive_lists();
  endtask

  task automatic start_query(input logic [2:0] op);
    for (int k = 0; k < 4; k++) begin
      beat_next[k] = 0;
      order_key[k] = '0;
      list_busy[k] = 0;
    end
    cfg_op = op;
    merge_lists(op, expect_rows);
    rows_seen = 0;
  endtask

  task automatic finish_query(input string name, input int limit);
    int start;
    logic [19:0] low_before;
    start = cycle;
    low_before = '0;
    while ((cycle - start < limit) && !(sts_done && (beat_next[0] < 0) && (beat_next[1] < 0) && (beat_next[2] < 0) && (beat_next[3] < 0))) begin
      if (sts_low_seg < low_before) begin
        $display("FAIL cycle %0d: sts_low_seg fell from %0d to %0d", cycle, low_before, sts_low_seg);
        errors++;
      end
      low_before = sts_low_seg;
      step();
    end
    if (!sts_done) begin
      $display("FAIL %s: not done after %0d cycles, %0d of %0d rows", name, limit, rows_seen, expect_rows.size());
      errors++;
    end else if (rows_seen != expect_rows.size()) begin
      $display("FAIL %s: done with %0d of %0d rows", name, rows_seen, expect_rows.size());
      errors++;
    end else begin
      $display("query %s: %0d rows in %0d cycles", name, rows_seen, cycle - start);
    end
    // let the credits settle, then restart
    other_traffic_percent = 0;
    repeat (40) begin
      step();
    end
    for (int b = 0; b < 8; b++) begin
      if (rsp_queue_credit[b] != QUEUE_DEPTH) begin
        $display("FAIL %s: response queue credits for slice %0d are %0d", name, b, rsp_queue_credit[b]);
        errors++;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (list_credit[k] != LIST_WORDS) begin
        $display("FAIL %s: list %0d holds %0d credits", name, k, list_credit[k]);
        errors++;
      end
    end
  endtask

  task automatic release_halves();
    cfg_half_valid = 2'b00;
    repeat (4) begin
      step();
    end
    if (sts_half_idle != 2'b11) begin
      $display("FAIL cycle %0d: halves not idle after release (%b)", cycle, sts_half_idle);
      errors++;
    end
    cfg_restart = 1'b1;
    step();
    cfg_restart = 1'b0;
    repeat (3) begin
      step();
    end
    if (sts_done || (sts_low_seg != '0)) begin
      $display("FAIL cycle %0d: restart left done %0d, low segment %0d", cycle, sts_done, sts_low_seg);
      errors++;
    end
  endtask

  logic [2:0] op;
  int length;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("slice unit test, seed %0d", seed);
    for (int b = 0; b < 8; b++) begin
      rsp_queue_credit[b] = QUEUE_DEPTH;
    end
    for (int k = 0; k < 4; k++) begin
      list_credit[k] = LIST_WORDS;
      beat_next[k] = -1;
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    contention = 0;
    lane_hold_percent = 0;
    rsp_hold_percent = 0;
    other_traffic_percent = 0;
    list_gap_percent = 0;

    // idle latency of one position in this slice's own bank
    fill_segment(0);
    cfg_half_seg[19:0] = 20'd0;
    cfg_half_valid = 2'b01;
    lists[0] = {SLICE * 512 + SLICE};
    lists[1] = {};
    lists[2] = {};
    lists[3] = {};
    first_lin_cycle = -1;
    first_req_cycle = -1;
    first_bank_cycle = -1;
    first_rsp_cycle = -1;
    first_ret_cycle = -1;
    first_lane_cycle = -1;
    start_query(3'b111);
    finish_query("latency", 200);
    $display("latency from lin_ to req_: %0d cycles", first_req_cycle - first_lin_cycle);
    $display("latency from req_: bank_ %0d, rsp_ %0d, ret_ %0d, lane_ %0d cycles", first_bank_cycle - first_req_cycle,
             first_rsp_cycle - first_req_cycle, first_ret_cycle - first_req_cycle, first_lane_cycle - first_req_cycle);
    if ((first_rsp_cycle - first_bank_cycle) != 3) begin
      $display("FAIL latency: bank_ to rsp_ took %0d cycles, expected 3", first_rsp_cycle - first_bank_cycle);
      errors++;
    end
    if ((first_lane_cycle - first_ret_cycle) != 4) begin
      $display("FAIL latency: ret_ to lane_ took %0d cycles, expected 4", first_lane_cycle - first_ret_cycle);
      errors++;
    end
    release_halves();

    // full rate: disjoint union of four lists over every bank
    fill_segment(0);
    cfg_half_valid = 2'b01;
    for (int k = 0; k < 4; k++) begin
      lists[k] = {};
      for (int i = 0; i < 128; i++) begin
        lists[k].push_back(SLICE * 512 + 4 * i + k);
      end
    end
    window_start = 0;
    window_end = 0;
    start_query(3'b111);
    finish_query("rate", 2000);
    $display("rate: 300 rows on lane_ in %0d cycles", window_end - window_start);
    if ((window_end - window_start) != 300) begin
      $display("FAIL rate: expected one row a cycle");
      errors++;
    end
    release_halves();

    // one bank only, limited by its slot credits
    fill_segment(0);
    cfg_half_valid = 2'b01;
    for (int k = 0; k < 4; k++) begin
      lists[k] = {};
      for (int i = 0; i < 16; i++) begin
        lists[k].push_back(SLICE * 512 + 32 * i + 8 * k + 3);
      end
    end
    start_query(3'b111);
    finish_query("one bank", 4000);
    release_halves();

    // random queries over two or three segments, the later halves filled while they run
    for (int query = 0; query < 12; query++) begin
      int unsigned segment;
      int segments;
      int wait_cycles;
      segment = 4 * (query + 1);
      segments = (query % 3 == 1) ? 3 : 2;
      op = 3'($urandom_range(0, 7));
      length = (query % 3 == 0) ? 300 : $urandom_range(0, 120);
      for (int k = 0; k < 4; k++) begin
        make_list(lists[k], (query == 5 && k == 1) ? 0 : $urandom_range(0, length), segment, segments, (op == 3'b111) ? 512 : 96);
      end
      // equal lists put equal positions on both sides of a beat boundary
      if (query % 4 == 1) begin
        lists[1] = lists[0];
        lists[3] = lists[2];
      end
      contention = (query % 2 == 0) ? 0 : 6;
      lane_hold_percent = (query % 4 == 1) ? 30 : 0;
      rsp_hold_percent = (query % 4 == 3) ? 40 : 0;
      other_traffic_percent = (query % 3 == 2) ? 50 : 0;
      list_gap_percent = (query % 2 == 0) ? 0 : $urandom_range(20, 80);
      fill_segment(segment);
      cfg_half_seg[20*(segment % 2) +: 20] = 20'(segment);
      cfg_half_valid[segment % 2] = 1'b1;
      start_query(op);
      repeat (200) begin
        step();
      end
      // the first row outside the resident half holds the low segment
      foreach (expect_rows[i]) begin
        if ((expect_rows[i] >> 12) > segment) begin
          if (sts_low_seg > 20'(expect_rows[i] >> 12)) begin
            $display("FAIL query %0d: low segment %0d while row %h waits for its half", query, sts_low_seg, expect_rows[i]);
            errors++;
          end
          break;
        end
      end
      fill_running(segment + 1);
      // release the first half once the slice is past its segment, as the top does
      if (segments == 3) begin
        wait_cycles = 0;
        while (!sts_done && (sts_low_seg <= 20'(segment)) && (wait_cycles < 20000)) begin
          step();
          wait_cycles++;
        end
        cfg_half_valid[segment % 2] = 1'b0;
        wait_cycles = 0;
        while (!sts_half_idle[segment % 2] && (wait_cycles < 20000)) begin
          step();
          wait_cycles++;
        end
        if (!sts_half_idle[segment % 2]) begin
          $display("FAIL query %0d: half %0d never idle after release", query, segment % 2);
          errors++;
        end
        fill_running(segment + 2);
      end
      finish_query($sformatf("%0d op %b over %0d segments", query, op, segments), 20000);
      release_halves();
    end

    if (errors == 0) begin
      $display("SLICE PASS");
    end else begin
      $display("SLICE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
