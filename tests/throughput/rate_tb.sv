// Rate and port-timing bench for the top

`timescale 1ns / 1ps

module rate_tb;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_FILLS = 4096;
  localparam int MAX_QUERIES = 256;
  localparam int MAX_ROWS = 262144;
  localparam int LANES = 8;
  localparam int SEGMENT_BEATS = 1024;
  localparam int STALL_LIMIT = 20000;

  // Same rule as the top bench: the window opens this many cycles after the
  // first row, so the lanes starting one by one do not count.
  localparam int WINDOW_SKIP = 64;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  // streams
  logic [255:0] list_tdata = '0;
  logic [31:0] list_tkeep = '0;
  logic [4:0] list_tdest = '0;
  logic list_tlast = 1'b0;
  logic list_tvalid = 1'b0;
  logic list_tready;
  logic [255:0] fill_tdata = '0;
  logic [19:0] fill_tuser = '0;
  logic fill_tlast = 1'b0;
  logic fill_tvalid = 1'b0;
  logic fill_tready;
  logic [767:0] res_tdata;
  logic [95:0] res_tkeep;
  logic res_tlast;
  logic res_tvalid;
  logic res_tready = 1'b1;

  // register file, left idle
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [9:0] scan_out;

  mgu_top dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .list_tdata(list_tdata),
    .list_tkeep(list_tkeep),
    .list_tdest(list_tdest),
    .list_tlast(list_tlast),
    .list_tvalid(list_tvalid),
    .list_tready(list_tready),
    .fill_tdata(fill_tdata),
    .fill_tuser(fill_tuser),
    .fill_tlast(fill_tlast),
    .fill_tvalid(fill_tvalid),
    .fill_tready(fill_tready),
    .res_tdata(res_tdata),
    .res_tkeep(res_tkeep),
    .res_tlast(res_tlast),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'h000),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'h0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(10'h000),
    .scan_out(scan_out)
  );

  initial begin
    forever begin
      #0.445 clk_core = 1'b1;
      #0.444 clk_core = 1'b0;
    end
  end

  initial begin
    #0.713;
    forever begin
      #1.25 clk_fabric = 1'b1;
      #1.25 clk_fabric = 1'b0;
    end
  end

  // case data
  string test_name = "buffered";
  string case_dir = "";
  logic [287:0] beat_mem [MAX_BEATS];
  logic [31:0] fill_mem [MAX_FILLS];
  logic [47:0] expect_mem [MAX_ROWS];
  int beat_total;
  int fill_total;
  int query_total;
  int beats_from [MAX_QUERIES];
  int beats_to [MAX_QUERIES];
  int fills_from [MAX_QUERIES];
  int fills_to [MAX_QUERIES];
  logic [31:0] lane_rows [MAX_QUERIES * LANES][$];

  longint cycle = 0;
  int errors = 0;

  function automatic void error_at(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    if (errors > 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic logic [63:0] payload(logic [31:0] position);
    return {~position, position ^ 32'h5A5A_A5A5};
  endfunction

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // list stream, valid held while a beat waits
  int list_index = 0;
  int list_end = 0;
  longint list_taken_cycle [MAX_BEATS];

  always @(posedge clk_core) begin
    if (list_tvalid && list_tready) begin
      list_taken_cycle[list_index] = cycle;
      list_index++;
    end
    if (!list_tvalid || list_tready) begin
      if (list_index < list_end) begin
        list_tdata <= beat_mem[list_index][255:0];
        for (int i = 0; i < 32; i++) begin
          list_tkeep[i] <= (i / 4) < int'(beat_mem[list_index][263:256]);
        end
        list_tdest <= beat_mem[list_index][276:272];
        list_tlast <= beat_mem[list_index][264];
        list_tvalid <= 1'b1;
      end else begin
        list_tvalid <= 1'b0;
      end
    end
  end

  // fill stream
  int fill_index = 0;
  int fill_end = 0;
  int fill_beat = 0;
  longint fill_done_cycle = -1;
  longint fill_first_cycle = -1;

  bit fill_at_final = 1'b0;
  int fill_final_query = 0;

  always @(posedge clk_core) begin
    logic [19:0] segment;
    if (fill_at_final && res_tvalid && res_tready && res_tlast) begin
      fill_index = fills_from[fill_final_query];
      fill_end = fills_to[fill_final_query];
      fill_beat = 0;
      fill_first_cycle = -1;
      fill_at_final = 1'b0;
    end
    if (fill_tvalid && fill_tready) begin
      if (fill_beat == 0 && fill_first_cycle < 0) begin
        fill_first_cycle = cycle;
      end
      fill_beat++;
      if (fill_beat == SEGMENT_BEATS) begin
        fill_beat = 0;
        fill_index++;
        if (fill_index == fill_end) begin
          fill_done_cycle = cycle;
        end
      end
    end
    if (!fill_tvalid || fill_tready) begin
      if (fill_index < fill_end) begin
        segment = fill_mem[fill_index][19:0];
        for (int j = 0; j < 4; j++) begin
          fill_tdata[64 * j +: 64] <= payload({segment, 12'h000} + 32'(4 * fill_beat + j));
        end
        fill_tuser <= segment;
        fill_tlast <= fill_beat == SEGMENT_BEATS - 1;
        fill_tvalid <= 1'b1;
      end else begin
        fill_tvalid <= 1'b0;
      end
    end
  end

  // result checks and the rate window
  int current_query = -1;
  bit query_done = 1'b0;
  int lane_next [LANES];
  longint final_cycle = -1;
  realtime final_time = 0.0;
  realtime ready_time = 0.0;
  longint phase_row_cycle = -1;
  longint window_start = -1;
  longint window_start_rows = 0;
  bit window_on = 1'b0;
  longint rows_out = 0;
  longint window_cycles = 0;
  longint window_rows = 0;
  longint query_window_cycles = 0;
  longint query_window_rows = 0;

  function automatic void close_window();
    if (window_on && window_start >= 0) begin
      query_window_cycles = cycle - window_start;
      query_window_rows = rows_out - window_start_rows;
      window_cycles += query_window_cycles;
      window_rows += query_window_rows;
    end
    window_on = 1'b0;
  endfunction

  always @(posedge clk_core) begin
    int key;
    int rows;
    if (res_tvalid && res_tready) begin
      rows = 0;
      if (res_tlast) begin
        if (res_tkeep != '0) begin
          error_at("final beat with rows");
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_next[lane] != lane_rows[current_query * LANES + lane].size()) begin
            error_at($sformatf("query %0d lane %0d: final beat after %0d rows", current_query, lane, lane_next[lane]));
          end
        end
        final_cycle = cycle;
        final_time = $realtime;
        query_done = 1'b1;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (res_tkeep[12 * lane]) begin
            key = current_query * LANES + lane;
            if (lane_next[lane] >= lane_rows[key].size()) begin
              error_at($sformatf("query %0d lane %0d: extra row", current_query, lane));
            end else if (res_tdata[96 * lane +: 32] != lane_rows[key][lane_next[lane]]
                         || res_tdata[96 * lane + 32 +: 64] != payload(res_tdata[96 * lane +: 32])) begin
              error_at($sformatf("query %0d lane %0d row %0d: %08h", current_query, lane, lane_next[lane],
                                 res_tdata[96 * lane +: 32]));
            end
            lane_next[lane]++;
            rows++;
            if (lane_next[lane] == lane_rows[key].size()) begin
              close_window();
            end
          end
        end
        rows_out += rows;
      end

      // The window counts rows gathered with every fill of the query done.
      if (rows > 0 && fill_done_cycle >= 0 && fill_done_cycle < cycle && phase_row_cycle < 0) begin
        phase_row_cycle = cycle;
      end
    end
  end

  always @(negedge clk_core) begin
    if (window_on && phase_row_cycle >= 0 && window_start < 0 && cycle >= phase_row_cycle + WINDOW_SKIP) begin
      window_start = cycle;
      window_start_rows = rows_out;
    end
  end

  // page-owner events around the end of a query, with +trace
  bit trace = 1'b0;

  always @(posedge clk_core) begin
    if (trace) begin
      if (dut.u_query.query_end) $display("trace cycle %0d: query_end", cycle);
      if (res_tvalid && res_tready && res_tlast) $display("trace cycle %0d: final beat", cycle);
      for (int h = 0; h < 2; h++) begin
        if (dut.u_page_owner.release_half[h]) $display("trace cycle %0d: release half %0d", cycle, h);
        if (dut.u_page_owner.acknowledge[h]) $display("trace cycle %0d: half %0d free", cycle, h);
        if (dut.u_page_owner.done_here[h]) $display("trace cycle %0d: half %0d filled", cycle, h);
      end
    end
  end

  // case files
  task automatic load_cases();
    int query;
    int lane;
    $readmemh({case_dir, "/beats.hex"}, beat_mem);
    $readmemh({case_dir, "/fills.hex"}, fill_mem);
    $readmemh({case_dir, "/expect.hex"}, expect_mem);
    beat_total = 0;
    while (!(&beat_mem[beat_total])) beat_total++;
    fill_total = 0;
    while (!(&fill_mem[fill_total])) fill_total++;
    query_total = 0;
    for (int q = 0; q < MAX_QUERIES; q++) begin
      beats_from[q] = 0;
      beats_to[q] = 0;
      fills_from[q] = 0;
      fills_to[q] = 0;
    end
    for (int i = 0; i < beat_total; i++) begin
      query = int'(beat_mem[i][287:280]);
      if (beats_to[query] == 0) beats_from[query] = i;
      beats_to[query] = i + 1;
      if (query + 1 > query_total) query_total = query + 1;
    end
    for (int i = 0; i < fill_total; i++) begin
      query = int'(fill_mem[i][31:24]);
      if (fills_to[query] == 0) fills_from[query] = i;
      fills_to[query] = i + 1;
    end
    for (int i = 0; !(&expect_mem[i]); i++) begin
      query = int'(expect_mem[i][47:40]);
      lane = int'(expect_mem[i][39:32]);
      if (lane != 8'hFF) lane_rows[query * LANES + lane].push_back(expect_mem[i][31:0]);
    end
    $display("cases %s: %0d queries, %0d beats, %0d fills", case_dir, query_total, beat_total, fill_total);
  endtask

  task automatic wait_until(ref bit flag, input string what);
    longint started;
    started = cycle;
    while (!flag) begin
      @(posedge clk_core);
      if (cycle - started > STALL_LIMIT) begin
        error_at($sformatf("query %0d: no %s", current_query, what));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  endtask

  function automatic void begin_checks(int query);
    current_query = query;
    foreach (lane_next[lane]) lane_next[lane] = 0;
    query_done = 1'b0;
    fill_done_cycle = -1;
    fill_first_cycle = -1;
    phase_row_cycle = -1;
    window_start = -1;
    window_on = 1'b1;
    query_window_cycles = 0;
    query_window_rows = 0;
  endfunction

  function automatic void start_lists(int query);
    list_index = beats_from[query];
    list_end = beats_to[query];
  endfunction

  function automatic void start_fills(int query);
    fill_index = fills_from[query];
    fill_end = fills_to[query];
    fill_beat = 0;
  endfunction

  // one query of the rate runs
  task automatic rate_query(int query, bit buffered);
    begin_checks(query);
    if (buffered) begin
      start_lists(query);
      while (list_index < list_end) begin
        @(posedge clk_core);
      end
      core_cycles(8);
      start_fills(query);
    end else begin
      start_fills(query);
      while (fill_index < fill_end) begin
        @(posedge clk_core);
      end
      start_lists(query);
    end
    wait_until(query_done, "final beat");
    $display("query %0d: window %0d cycles, %0d rows, %0d per kcycle", query, query_window_cycles, query_window_rows,
             query_window_cycles > 0 ? query_window_rows * 1000 / query_window_cycles : 0);
    core_cycles(40);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // The list of query 0 is offered alone after the other 31 have ended.
  task automatic single_list();
    int first;
    begin_checks(0);
    start_fills(0);
    while (fill_index < fill_end) @(posedge clk_core);
    start_lists(0);
    wait_until(query_done, "final beat");
    first = beats_to[0] - 10;
    for (int i = first; i < beats_to[0]; i++) begin
      $display("single_list: beat %0d of list %0d taken at cycle %0d (+%0d)", i - first, int'(beat_mem[i][276:272]),
               list_taken_cycle[i], list_taken_cycle[i] - list_taken_cycle[first]);
    end
  endtask

  // Run a query whose fills the caller has started, with its last segment
  // held back until its lists have been taken if late is set. With chain
  // set, offer the next query's first segment from the cycle after the
  // final beat, and count the cycles from that beat to fill_tready.
  task automatic fill_after_end(int query, bit chain, bit late);
    int last_fill;
    begin_checks(query);
    last_fill = fill_end;
    if (late) begin
      fill_end = fill_end - 1;
    end
    while (fill_index < fill_end) @(posedge clk_core);
    start_lists(query);
    if (late) begin
      while (list_index < list_end) @(posedge clk_core);
      core_cycles(300);
      fill_end = last_fill;
    end
    fill_final_query = query + 1;
    fill_at_final = chain;
    wait_until(query_done, "final beat");
    if (chain) begin
      @(posedge fill_tready);
      ready_time = $realtime;
      $display("fill_wait: segment %0d offered after the final beat of query %0d, fill_tready high from core edge %0d after the final beat's handshake",
               fill_mem[fills_from[query + 1]][19:0], query, $rtoi((ready_time - final_time) / 0.889 + 0.5));
    end
    core_cycles(40);
  endtask

  // Cut a query with a core reset, offer its first segment again while the
  // reset is held, release the reset a given time after a core edge and
  // count core edges until fill_tready is high.
  task automatic fill_after_reset(int query, real release_ns);
    int edges;
    begin_checks(query);
    start_fills(query);
    while (fill_index < fill_end) @(posedge clk_core);
    start_lists(query);
    core_cycles(20);
    #0.3 rst_core_n = 1'b0;
    list_end = list_index;
    list_tvalid = 1'b0;
    fill_tvalid = 1'b0;
    start_fills(query);
    fill_first_cycle = -1;
    core_cycles(4);
    #(release_ns) rst_core_n = 1'b1;
    edges = 0;
    do begin
      @(posedge clk_core);
      #0.01;
      edges++;
    end while (!fill_tready && edges < 1000);
    $display("fill_reset: release %0.2f ns after a core edge, fill_tready high from core edge %0d after it",
             release_ns, edges);
    while (fill_index < fill_end) @(posedge clk_core);
    begin_checks(query);
    start_lists(query);
    wait_until(query_done, "final beat");
  endtask

  initial begin
    bit buffered;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    trace = $test$plusargs("trace");
    load_cases();
    #2.0;
    core_cycles(4);
    #0.3 rst_core_n = 1'b1;
    #3.1 rst_fabric_n = 1'b1;
    core_cycles(40);

    case (test_name)
      "streamed", "buffered": begin
        buffered = test_name == "buffered";
        for (int query = 0; query < query_total; query++) begin
          rate_query(query, buffered);
        end
        $display("window: %0d cycles, %0d rows", window_cycles, window_rows);
        $display("FIGURE %s_rows_per_kcycle %0d", test_name, window_rows * 1000 / window_cycles);
      end
      "ports": begin
        single_list();
        start_fills(1);
        for (int query = 1; query < query_total - 1; query++) begin
          fill_after_end(query, query + 1 < query_total - 1, query == query_total - 3);
        end
        for (int step = 0; step < 8; step++) begin
          fill_after_reset(query_total - 1, 0.05 + 0.1 * step);
        end
      end
      default: error_at($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
