// Merge-and-gather unit testbench

`timescale 1ns / 1ps

module mgu_tb;

  // case file sizes
  localparam int MAX_BEATS = 65536;
  localparam int MAX_FILLS = 4096;
  localparam int MAX_QUERIES = 256;
  localparam int MAX_ROWS = 262144;

  // unit figures
  localparam int LANES = 8;
  localparam int SEGMENT_BEATS = 1024;

  // Idle latency bound in core cycles, from a list beat's handshake to the handshake of the
  // result beat that carries one of its rows: 33 + i for position i of the beat
  // (specification, section Latency), so 40 for the last position. +latency_base=N
  // replaces the 33, to see the check fail.
  localparam int LATENCY_BASE = 33;
  localparam int LATENCY_BOUND = LATENCY_BASE + 7;

  // CFG_CURRENT must be high this many fabric cycles after a write or the end of a core
  // reset. Other status bits lag by a few cycles, so the bench waits as long for them.
  localparam int STATUS_LAG = 12;

  // Inputs change this long after a clock edge, so the design samples them cleanly.
  localparam real HOLD_NS = 0.1;

  // cycles from the first row to the start of the throughput window
  localparam int WINDOW_SKIP = 64;

  // list_tready and fill_tready stay low up to this core edge after the core reset ends
  localparam int RELEASE_EDGE = 5;

  // watchdog and error limits
  localparam int STALL_LIMIT = 20000;
  localparam int STATUS_POLLS = 200;
  localparam int MAX_ERRORS = 20;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_QUERY_OP = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_QUERY_COUNT = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4D47_5501;
  localparam logic [31:0] QUERY_OP_RESET = 32'h7;
  localparam int CFG_CURRENT = 0;
  localparam int CORE_RESET = 1;
  localparam int BUSY = 2;
  localparam int FILL_ERROR = 3;

  // AHB transfer types
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // AHB responses as the bench reports them
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_CUT = 2;

  // result ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_SINGLE = 1;
  localparam int READY_TWENTY = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_LOW = 4;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fabric_n = 1'b1;

  // list input
  logic [255:0] list_tdata = '0;
  logic [31:0] list_tkeep = '0;
  logic [4:0] list_tdest = '0;
  logic list_tlast = 1'b0;
  logic list_tvalid = 1'b0;
  logic list_tready;

  // page fill
  logic [255:0] fill_tdata = '0;
  logic [19:0] fill_tuser = '0;
  logic fill_tlast = 1'b0;
  logic fill_tvalid = 1'b0;
  logic fill_tready;

  // result
  logic [767:0] res_tdata;
  logic [95:0] res_tkeep;
  logic res_tlast;
  logic res_tvalid;
  logic res_tready;

  // register file
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic other_slave_wait = 1'b0;

  // scan, held off
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  // The unit is the only slave, so the bus ready is its own ready unless another
  // slave's wait state is being imitated.
  assign ahb_hready = ahb_hreadyout && !other_slave_wait;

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
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  string part_name = "workload";
  string case_dir = "";
  int seed = 1;
  real period_ns = 0.8889;
  real core_high_ns = 0.444;
  real core_low_ns = 0.445;
  longint watchdog_cycles = 2000000;

  // case data
  logic [287:0] beat_mem [MAX_BEATS];
  logic [31:0] fill_mem [MAX_FILLS];
  logic [7:0] op_mem [MAX_QUERIES];
  logic [47:0] expect_mem [MAX_ROWS];
  int beat_total = 0;
  int fill_total = 0;
  int query_total = 0;
  int expect_total = 0;
  int beats_from [MAX_QUERIES];
  int beats_to [MAX_QUERIES];
  int fills_from [MAX_QUERIES];
  int fills_to [MAX_QUERIES];
  int final_marks [MAX_QUERIES];
  logic [31:0] lane_rows [MAX_QUERIES * LANES][$];
  string case_files [4] = '{"beats.hex", "fills.hex", "ops.hex", "expect.hex"};

  // bookkeeping
  longint cycle = 0;
  longint last_progress = 0;
  int errors = 0;
  int part_errors = 0;
  string part_results = "";
  string fail_reason = "";
  bit completed = 1'b0;
  int core_resets = 0;
  int fabric_resets = 0;
  bit checks_on = 1'b0;
  bit core_clock_run = 1'b1;
  bit fabric_clock_run = 1'b1;

  // query state
  int current_query = -1;
  bit query_active = 1'b0;
  bit query_done = 1'b0;
  int lane_next [LANES];
  bit expected_now [logic [31:0]];
  longint waiting_rows [logic [31:0]];
  int waiting_slot [logic [31:0]];
  longint queries_ended = 0;

  // throughput window
  longint positions_in = 0;
  longint rows_out = 0;
  longint first_row_cycle = -1;
  longint window_start = -1;
  longint window_start_positions = 0;
  longint window_start_rows = 0;
  bit window_on = 1'b0;
  bit window_measure = 1'b0;
  bit window_close = 1'b0;
  bit window_by_lanes = 1'b0;
  longint window_cycles = 0;
  longint window_positions = 0;
  longint window_rows = 0;
  longint first_beat_cycle = -1;

  // latency by slice and bank
  int latency_worst [LANES][LANES];
  int latency_count [LANES][LANES];
  int latency_max = 0;
  // by position within the beat: worst latency, rows over 33 + i, and the first of them
  int latency_base = LATENCY_BASE;
  int latency_slot_worst [LANES];
  int latency_over = 0;
  string latency_first_over = "";

  // Report an error. The limit is counted by part, so a test that a run carries after its
  // own sequence is not cut short by the errors of that sequence.
  function automatic void error_at(string text);
    errors++;
    part_errors++;
    if (part_errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // Stop once a part has too many errors. The stop is kept out of error_at, which the
  // simulator inlines at each of its thousands of calls.
  always @(part_errors) begin
    if (part_errors >= MAX_ERRORS) begin
      stop_run($sformatf("%0d errors in %s, stopping", part_errors, part_name));
    end
  end

  // End the run. The verdict is printed by the final block, after every process has
  // seen the last time step, so nothing can follow it.
  function automatic void stop_run(string reason);
    if (fail_reason == "") begin
      fail_reason = reason;
    end
    $finish;
  endfunction

  final begin
    if (completed && errors == 0 && fail_reason == "") begin
      $display("BENCH PASS");
    end else if (fail_reason != "") begin
      $display("BENCH FAIL: %s", fail_reason);
    end else begin
      $display("BENCH FAIL: %0d errors (%s)", errors, part_results);
    end
  end

  // payload of row p as the bench fills it
  function automatic logic [63:0] payload(logic [31:0] position);
    return {~position, position ^ 32'h5A5A_A5A5};
  endfunction

  // byte enables for a prefix of positions
  function automatic logic [31:0] keep_mask(int count);
    logic [31:0] mask;
    mask = '0;
    for (int i = 0; i < 4 * count; i++) begin
      mask[i] = 1'b1;
    end
    return mask;
  endfunction

  // fields of a list beat line
  function automatic int beat_query(int index);
    return int'(beat_mem[index][287:280]);
  endfunction

  function automatic int beat_count(int index);
    return int'(beat_mem[index][263:256]);
  endfunction

  function automatic logic [31:0] beat_position(int index, int slot);
    return beat_mem[index][32 * slot +: 32];
  endfunction

  // core clock, restartable without a short pulse
  initial begin
    forever begin
      #(core_low_ns);
      if (core_clock_run) begin
        clk_core = 1'b1;
      end
      #(core_high_ns);
      clk_core = 1'b0;
    end
  end

  // fabric clock, on a phase unrelated to the core clock
  initial begin
    #0.713;
    forever begin
      #1.25;
      if (fabric_clock_run) begin
        clk_fabric = 1'b1;
      end
      #1.25;
      clk_fabric = 1'b0;
    end
  end

  // core cycle count
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Open the throughput window a while after the first row, so the lanes starting
  // one by one do not count against the steady rate. The window is opened and closed
  // between clock edges, where every count of the last edge is complete.
  always @(negedge clk_core) begin
    if (window_on && first_row_cycle >= 0 && window_start < 0 && cycle >= first_row_cycle + WINDOW_SKIP) begin
      window_start = cycle;
      window_start_positions = positions_in;
      window_start_rows = rows_out;
    end
    if (window_close && window_start >= 0) begin
      window_cycles += cycle - window_start;
      window_positions += positions_in - window_start_positions;
      window_rows += rows_out - window_start_rows;
      window_start = -1;
      window_on = 1'b0;
    end
    window_close = 1'b0;
  end

  // early beat of the next query
  int early_query = -1;
  longint early_taken = -1;
  longint final_beat_cycle = -1;
  realtime early_taken_at = 0.0;
  realtime final_beat_at = 0.0;
  int early_beats = 0;
  bit final_offered = 1'b0;
  localparam int EARLY_BEATS_MAX = 2;

  // note the final beat once it is offered
  always @(posedge clk_core) begin
    if (query_active && res_tvalid && res_tlast) begin
      final_offered = 1'b1;
    end
  end

  // list stream
  int list_index = 0;
  int list_end = 0;
  int list_gap = 0;
  int list_gap_percent = 0;
  int list_idle_gap = 0;
  bit list_command = 1'b0;
  int list_command_first = 0;
  int list_command_end = 0;

  // count a taken beat and stamp its rows
  function automatic void take_list_beat(int index);
    int count;
    logic [31:0] position;
    count = beat_count(index);
    positions_in += count;
    last_progress = cycle;
    if (first_beat_cycle < 0) begin
      first_beat_cycle = cycle;
    end
    for (int slot = 0; slot < count; slot++) begin
      position = beat_position(index, slot);
      if (expected_now.exists(position)) begin
        waiting_rows[position] = cycle;
        waiting_slot[position] = slot;
      end
    end

    // the next query's beats wait in the input registers, at most two of them,
    // until the final beat of the running one is offered
    if (query_active && beat_query(index) != current_query && !final_offered) begin
      early_beats++;
      if (early_beats == EARLY_BEATS_MAX + 1) begin
        error_at($sformatf("beat %0d of query %0d is the %0d-th taken before the final beat of query %0d was offered",
                           index, beat_query(index), early_beats, current_query));
      end
    end
    if (early_query >= 0 && beat_query(index) == early_query && early_taken < 0) begin
      early_taken = cycle;
      early_taken_at = $realtime;
    end

    // close the throughput window at the query's last beat
    if (query_active && index == beats_to[current_query] - 1 && !window_by_lanes) begin
      window_close = 1'b1;
    end
  endfunction

  always @(posedge clk_core) begin
    bit list_command_edge;
    list_command_edge = list_command;
    if (list_tvalid && list_tready) begin
      take_list_beat(list_index);
      if (list_idle_gap > 0 && beat_count(list_index) > 0) begin
        list_gap = list_idle_gap;
      end else if (list_gap_percent > 0 && $urandom_range(99) < list_gap_percent) begin
        list_gap = $urandom_range(6, 1);
      end
      list_index++;
    end

    // A new command drops tvalid for a cycle, so an offered beat never changes, except
    // in a core reset, where the first beat is loaded at once to be offered in the
    // first cycle after the reset.
    if (list_command) begin
      list_index = list_command_first;
      list_end = list_command_end;
      list_gap = 0;
      list_command = 1'b0;
    end
    if (list_command_edge && rst_core_n) begin
      list_tvalid <= 1'b0;
    end else if (!list_tvalid || list_tready || list_command_edge) begin
      if (list_gap > 0 || (list_idle_gap > 0 && waiting_rows.num() > 0)) begin
        if (list_gap > 0) begin
          list_gap--;
        end
        list_tvalid <= 1'b0;
      end else if (list_index < list_end) begin
        list_tdata <= beat_mem[list_index][255:0];
        list_tkeep <= keep_mask(beat_count(list_index));
        list_tdest <= beat_mem[list_index][276:272];
        list_tlast <= beat_mem[list_index][264];
        list_tvalid <= 1'b1;
      end else begin
        list_tvalid <= 1'b0;
      end
    end
  end

  task automatic start_list(int first, int last);
    list_command_first = first;
    list_command_end = last;
    list_command = 1'b1;
  endtask

  // page fill stream
  int fill_index = 0;
  int fill_end = 0;
  int fill_beat = 0;
  int fill_gap = 0;
  int fill_gap_percent = 0;
  int fill_bad_last = -1;
  int fill_segments_done = 0;
  bit fill_command = 1'b0;
  int fill_command_first = 0;
  int fill_command_end = 0;
  bit fill_at_final = 1'b0;
  int fill_final_first = 0;
  int fill_final_end = 0;
  bit fill_switched = 1'b0;
  bit fill_watch = 1'b0;
  longint fill_switch_cycle = -1;
  longint fill_first_taken = -1;

  always @(posedge clk_core) begin
    logic [19:0] segment;
    logic [31:0] row;
    bit fill_command_edge;
    fill_command_edge = fill_command;
    if (fill_tvalid && fill_tready) begin
      if (fill_watch && fill_first_taken < 0) begin
        fill_first_taken = cycle;
        fill_watch = 1'b0;
      end
      last_progress = cycle;
      fill_beat++;
      if (fill_beat == SEGMENT_BEATS) begin
        fill_beat = 0;
        fill_index++;
        fill_segments_done++;
        fill_bad_last = -1;
      end
      if (fill_gap_percent > 0 && $urandom_range(99) < fill_gap_percent) begin
        fill_gap = $urandom_range(4, 1);
      end
    end

    // Stop the query's fills at its final result beat, because a fill taken after it
    // belongs to the next query.
    if (res_tvalid && res_tready && res_tlast && !fill_switched) begin
      fill_end = fill_index;
      if (fill_beat != 0) begin
        error_at($sformatf("final result beat while segment fill is at beat %0d", fill_beat));
      end
    end

    // Switch to the next query's fills while the final beat is held, and release the
    // beat, so the first fill beat is offered in the cycle of its handshake.
    if (fill_at_final && !fill_switched && res_tvalid && res_tlast && !res_tready && fill_beat == 0 && fill_index >= fill_end) begin
      fill_index = fill_final_first;
      fill_end = fill_final_end;
      fill_gap = 0;
      fill_segments_done = 0;
      fill_switched = 1'b1;
      fill_watch = 1'b1;
      fill_switch_cycle = cycle;
      hold_final <= 1'b0;
    end
    if (fill_command) begin
      fill_index = fill_command_first;
      fill_end = fill_command_end;
      fill_beat = 0;
      fill_gap = 0;
      fill_segments_done = 0;
      fill_command = 1'b0;
    end
    if (fill_command_edge && rst_core_n) begin
      fill_tvalid <= 1'b0;
    end else if (!fill_tvalid || fill_tready || fill_command_edge || fill_index >= fill_end) begin
      if (fill_gap > 0 && fill_index < fill_end) begin
        fill_gap--;
        fill_tvalid <= 1'b0;
      end else if (fill_index < fill_end) begin
        segment = fill_mem[fill_index][19:0];
        for (int j = 0; j < 4; j++) begin
          row = {segment, 12'h000} + 32'(4 * fill_beat + j);
          fill_tdata[64 * j +: 64] <= payload(row);
        end
        fill_tuser <= segment;
        if (fill_bad_last >= 0) begin
          fill_tlast <= (fill_beat == fill_bad_last);
        end else begin
          fill_tlast <= (fill_beat == SEGMENT_BEATS - 1);
        end
        fill_tvalid <= 1'b1;
      end else begin
        fill_tvalid <= 1'b0;
      end
    end
  end

  task automatic start_fill(int first, int last);
    fill_command_first = first;
    fill_command_end = last;
    fill_command = 1'b1;
  endtask

  // result ready patterns
  int ready_mode = READY_HIGH;
  int ready_low_left = 0;
  logic ready_drive = 1'b1;
  bit hold_final = 1'b0;

  // Hold the final beat back without touching the rows before it. Ready may depend on
  // valid, so the hold follows res_tlast in the same cycle.
  assign res_tready = ready_drive && !(hold_final && res_tvalid && res_tlast);

  always @(posedge clk_core) begin
    case (ready_mode)
      READY_SINGLE: begin
        ready_drive <= !ready_drive || ($urandom_range(3) != 0);
      end
      READY_TWENTY: begin
        if (ready_low_left > 0) begin
          ready_low_left--;
          ready_drive <= 1'b0;
        end else if ($urandom_range(59) == 0) begin
          ready_low_left = 19;
          ready_drive <= 1'b0;
        end else begin
          ready_drive <= 1'b1;
        end
      end
      READY_RANDOM: begin
        ready_drive <= ($urandom_range(9) != 0);
      end
      READY_LOW: begin
        ready_drive <= 1'b0;
      end
      default: begin
        ready_drive <= 1'b1;
      end
    endcase
  end

  // result checks
  bit res_waiting = 1'b0;
  int chained_query = -1;
  int res_reset_mark = 0;
  logic [767:0] res_saved_data;
  logic [95:0] res_saved_keep;
  logic res_saved_last;

  // Sweeps of many short queries keep each query's rows and count the wrong ones, so
  // that a query is reported once, with the operations that its rows belong to.
  bit rows_kept = 1'b0;
  int row_faults = 0;
  logic [31:0] kept_rows [LANES][$];

  // report the wrong rows of the query before, and clear the kept rows
  function automatic void clear_kept_rows();
    if (row_faults > 0) begin
      error_at($sformatf("query %0d: %0d rows wrong or missing", current_query, row_faults));
    end
    row_faults = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      kept_rows[lane].delete();
    end
  endfunction

  // check one row against its lane's next expected row
  function automatic void check_row(int lane, logic [31:0] position, logic [63:0] data);
    int key;
    logic [31:0] expected;
    int slice;
    int bank;
    key = current_query * LANES + lane;
    if (rows_kept) begin
      kept_rows[lane].push_back(position);
    end
    if (lane_next[lane] >= lane_rows[key].size()) begin
      if (rows_kept) begin
        row_faults++;
      end else begin
        error_at($sformatf("query %0d lane %0d: extra row %08h", current_query, lane, position));
      end
      return;
    end
    expected = lane_rows[key][lane_next[lane]];
    lane_next[lane]++;
    if (lane_next[lane] == lane_rows[key].size() && window_by_lanes) begin
      window_close = 1'b1;
    end
    if (position != expected) begin
      if (rows_kept) begin
        row_faults++;
      end else begin
        error_at($sformatf("query %0d lane %0d row %0d: position %08h, expected %08h",
                           current_query, lane, lane_next[lane] - 1, position, expected));
      end
      return;
    end
    if (data != payload(position)) begin
      error_at($sformatf("query %0d lane %0d position %08h: payload %016h, expected %016h",
                         current_query, lane, position, data, payload(position)));
    end

    // idle latency from the beat that carried it
    if (waiting_rows.exists(position)) begin
      slice = int'(position[11:9]);
      bank = int'(position[2:0]);
      latency_count[slice][bank]++;
      if (int'(cycle - waiting_rows[position]) > latency_worst[slice][bank]) begin
        latency_worst[slice][bank] = int'(cycle - waiting_rows[position]);
      end
      if (int'(cycle - waiting_rows[position]) > latency_slot_worst[waiting_slot[position]]) begin
        latency_slot_worst[waiting_slot[position]] = int'(cycle - waiting_rows[position]);
      end
      if (int'(cycle - waiting_rows[position]) > latency_base + waiting_slot[position]) begin
        if (latency_over == 0) begin
          latency_first_over = $sformatf("position %08h, beat position %0d: %0d cycles, bound %0d",
                                         position, waiting_slot[position], int'(cycle - waiting_rows[position]),
                                         latency_base + waiting_slot[position]);
        end
        latency_over++;
      end
      waiting_rows.delete(position);
      waiting_slot.delete(position);
    end
  endfunction

  // check a result beat at its handshake
  function automatic void check_result_beat();
    logic [11:0] keep;
    int rows;
    int key;
    rows = 0;
    last_progress = cycle;
    if (!query_active) begin
      error_at($sformatf("result beat with no query running (tkeep %024h, tlast %0d)", res_tkeep, res_tlast));
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      keep = res_tkeep[12 * lane +: 12];
      if (keep != 12'h000 && keep != 12'hFFF) begin
        error_at($sformatf("query %0d lane %0d: partial tkeep %03h", current_query, lane, keep));
      end
    end
    if (res_tlast) begin
      if (res_tkeep != '0) begin
        error_at($sformatf("query %0d: final beat with tkeep %024h", current_query, res_tkeep));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        key = current_query * LANES + lane;
        if (lane_next[lane] != lane_rows[key].size() && rows_kept) begin
          row_faults++;
        end else if (lane_next[lane] != lane_rows[key].size()) begin
          error_at($sformatf("query %0d lane %0d: final beat after %0d of %0d rows",
                             current_query, lane, lane_next[lane], lane_rows[key].size()));
        end
      end
      query_active = 1'b0;
      query_done = 1'b1;
      queries_ended++;
      final_beat_cycle = cycle;
      final_beat_at = $realtime;

      // Rows that wait behind the final beat can follow it in the next cycle, so
      // the next query's checks start at the handshake itself.
      if (chained_query >= 0) begin
        begin_query_checks(chained_query);
        chained_query = -1;
      end
      return;
    end
    if (res_tkeep == '0) begin
      error_at($sformatf("query %0d: beat with no lane and no tlast", current_query));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (res_tkeep[12 * lane]) begin
        check_row(lane, res_tdata[96 * lane +: 32], res_tdata[96 * lane + 32 +: 64]);
        rows++;
      end
    end
    rows_out += rows;
    if (rows > 0 && first_row_cycle < 0) begin
      first_row_cycle = cycle;
    end
  endfunction

  always @(posedge clk_core) begin
    // hold the beat while it waits
    if (checks_on && res_waiting && res_reset_mark == core_resets) begin
      if (!res_tvalid) begin
        error_at("res_tvalid fell before res_tready");
      end else if (res_tdata != res_saved_data || res_tkeep != res_saved_keep || res_tlast != res_saved_last) begin
        error_at("result beat changed while res_tready was low");
      end
    end
    res_waiting = res_tvalid && !res_tready && rst_core_n;
    res_saved_data = res_tdata;
    res_saved_keep = res_tkeep;
    res_saved_last = res_tlast;
    res_reset_mark = core_resets;

    if (checks_on && res_tvalid && res_tready) begin
      check_result_beat();
    end
  end

  // ports during reset
  function automatic void check_core_ports(string when);
    if (checks_on && !rst_core_n && (list_tready || fill_tready || res_tvalid)) begin
      error_at($sformatf("%s: list_tready %0d fill_tready %0d res_tvalid %0d during core reset",
                         when, list_tready, fill_tready, res_tvalid));
    end
  endfunction

  function automatic void check_fabric_ports(string when);
    if (checks_on && !rst_fabric_n && (!ahb_hreadyout || ahb_hresp)) begin
      error_at($sformatf("%s: ahb_hreadyout %0d ahb_hresp %0d during fabric reset",
                         when, ahb_hreadyout, ahb_hresp));
    end
  endfunction

  always @(negedge rst_core_n) begin
    core_resets++;
    queries_ended = 0;
    #0.001;
    check_core_ports("core reset asserted");
  end

  always @(negedge rst_fabric_n) begin
    fabric_resets++;
    #0.001;
    check_fabric_ports("fabric reset asserted");
  end

  always @(list_tready or fill_tready or res_tvalid or posedge clk_core) begin
    check_core_ports("in core reset");
  end

  always @(ahb_hreadyout or ahb_hresp or posedge clk_fabric) begin
    check_fabric_ports("in fabric reset");
  end

  // first beats after a core reset
  int release_edges = -1;
  bit release_list_seen = 1'b0;
  bit release_fill_seen = 1'b0;

  always @(posedge rst_core_n) begin
    release_edges = 0;
    release_list_seen = 1'b0;
    release_fill_seen = 1'b0;
  end

  always @(posedge clk_core) begin
    if (release_edges >= 0 && rst_core_n) begin
      release_edges++;
      if (checks_on && release_edges < RELEASE_EDGE && (list_tready || fill_tready)) begin
        error_at($sformatf("list_tready %0d fill_tready %0d on core edge %0d after the core reset ended",
                           list_tready, fill_tready, release_edges));
      end
      if (list_tvalid && list_tready && !release_list_seen) begin
        release_list_seen = 1'b1;
        $display("cycle %0d: first list beat after the core reset taken on core edge %0d", cycle, release_edges);
      end
      if (fill_tvalid && fill_tready && !release_fill_seen) begin
        release_fill_seen = 1'b1;
        $display("cycle %0d: first fill beat after the core reset taken on core edge %0d", cycle, release_edges);
      end
      if (release_edges > 5000 || (release_list_seen && release_fill_seen)) begin
        release_edges = -1;
      end
    end
  end

  // watchdog
  always @(posedge clk_core) begin
    if (query_active && cycle - last_progress > STALL_LIMIT) begin
      $display("ERROR cycle %0d: query %0d made no progress for %0d cycles (%0d of %0d beats, %0d segments filled, %0d rows)",
               cycle, current_query, STALL_LIMIT, list_index - beats_from[current_query],
               beats_to[current_query] - beats_from[current_query], fill_segments_done, rows_out);
      stop_run("watchdog");
    end
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: run longer than %0d cycles", cycle, watchdog_cycles);
      stop_run("watchdog");
    end
  end

  // AHB-Lite master

  // One transfer, address phase at the next fabric edge (or at once when the caller
  // stands between edges and asks for it), then its data phase.
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, input bit at_once,
                            output logic [31:0] rdata, output int response);
    int resets_before;
    int wait_cycles;
    bit error_first;
    resets_before = fabric_resets;
    response = AHB_OKAY;
    rdata = '0;
    if (at_once) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = address;
      ahb_hwrite = write;
      ahb_hsize = size;
    end else begin
      @(posedge clk_fabric);
      #(HOLD_NS);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = address;
      ahb_hwrite = write;
      ahb_hsize = size;
    end

    // address phase
    @(posedge clk_fabric);
    #(HOLD_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;

    // data phase
    wait_cycles = 0;
    error_first = 1'b0;
    forever begin
      @(posedge clk_fabric);
      if (fabric_resets != resets_before) begin
        response = AHB_CUT;
        return;
      end
      if (ahb_hreadyout) begin
        break;
      end
      wait_cycles++;
      if (!ahb_hresp) begin
        error_at($sformatf("AHB %s %03h: wait state on a zero-wait-state slave", write ? "write" : "read", address));
      end else begin
        error_first = 1'b1;
      end
      if (wait_cycles > 4) begin
        error_at($sformatf("AHB %s %03h: no completion", write ? "write" : "read", address));
        response = AHB_CUT;
        return;
      end
    end
    rdata = ahb_hrdata;
    if (ahb_hresp) begin
      response = AHB_ERROR;
      if (!error_first || wait_cycles != 1) begin
        error_at($sformatf("AHB %s %03h: ERROR without its first cycle", write ? "write" : "read", address));
      end
    end else if (wait_cycles != 0) begin
      error_at($sformatf("AHB %s %03h: OKAY after %0d wait cycles", write ? "write" : "read", address, wait_cycles));
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata);
    int response;
    ahb_access(1'b0, address, 32'h0, 3'd2, 1'b0, rdata, response);
    if (response != AHB_OKAY) begin
      error_at($sformatf("AHB read %03h: response %0d, expected OKAY", address, response));
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    int response;
    ahb_access(1'b1, address, wdata, 3'd2, 1'b0, rdata, response);
    if (response != AHB_OKAY) begin
      error_at($sformatf("AHB write %03h: response %0d, expected OKAY", address, response));
    end
  endtask

  // read a register and compare
  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    ahb_read(address, rdata);
    if (rdata != expected) begin
      error_at($sformatf("%s: register %03h reads %08h, expected %08h", what, address, rdata, expected));
    end
  endtask

  // two writes in consecutive address phases
  task automatic ahb_write_pair(input logic [11:0] address, input logic [31:0] first, input logic [31:0] second);
    @(posedge clk_fabric);
    #(HOLD_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(posedge clk_fabric);
    #(HOLD_NS);
    ahb_hwdata = first;
    @(posedge clk_fabric);
    if (!ahb_hreadyout || ahb_hresp) begin
      error_at("AHB write pair: first write not OKAY");
    end
    #(HOLD_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = second;
    @(posedge clk_fabric);
    if (!ahb_hreadyout || ahb_hresp) begin
      error_at("AHB write pair: second write not OKAY");
    end
  endtask

  // pipelined AHB transfers
  typedef struct {
    bit select;
    logic [1:0] trans;
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    bit error;
    bit check;
    logic [31:0] rdata;
  } ahb_transfer_t;

  ahb_transfer_t ahb_script [$];

  function automatic void ahb_add(bit select, logic [1:0] trans, bit write, logic [11:0] address,
                                  logic [31:0] wdata, bit check = 1'b0, logic [31:0] rdata = '0,
                                  logic [2:0] size = 3'd2, bit error = 1'b0);
    ahb_transfer_t transfer;
    transfer.select = select;
    transfer.trans = trans;
    transfer.write = write;
    transfer.address = address;
    transfer.size = size;
    transfer.wdata = wdata;
    transfer.error = error;
    transfer.check = check;
    transfer.rdata = rdata;
    ahb_script.push_back(transfer);
  endfunction

  // Run the script with each address phase in the data phase of the one before. After
  // an ERROR the next address phase is held through both ERROR cycles.
  task automatic ahb_run_script(input string what);
    int next;
    int active;
    bit error_seen;
    ahb_transfer_t transfer;
    next = 0;
    active = -1;
    error_seen = 1'b0;
    @(posedge clk_fabric);
    while (next < ahb_script.size() || active >= 0) begin
      #(HOLD_NS);
      if (next < ahb_script.size()) begin
        transfer = ahb_script[next];
        ahb_hsel = transfer.select;
        ahb_htrans = transfer.trans;
        ahb_hwrite = transfer.write;
        ahb_haddr = transfer.address;
        ahb_hsize = transfer.size;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      if (active >= 0) begin
        ahb_hwdata = ahb_script[active].write ? ahb_script[active].wdata : 32'hDEAD_BEEF;
      end
      @(posedge clk_fabric);

      // data phase of the transfer before
      if (active >= 0) begin
        transfer = ahb_script[active];
        if (!ahb_hreadyout) begin
          if (!ahb_hresp || !transfer.error || error_seen) begin
            error_at($sformatf("%s, transfer %0d (%03h): hreadyout low with hresp %0d", what, active, transfer.address, ahb_hresp));
          end
          error_seen = 1'b1;
          continue;
        end
        if (transfer.error != ahb_hresp || transfer.error != error_seen) begin
          error_at($sformatf("%s, transfer %0d (%03h): hresp %0d after %0d ERROR cycles, expected %s",
                             what, active, transfer.address, ahb_hresp, error_seen, transfer.error ? "ERROR" : "OKAY"));
        end
        if (transfer.check && transfer.select && transfer.trans[1] && ahb_hrdata != transfer.rdata) begin
          error_at($sformatf("%s, transfer %0d: read %03h gives %08h, expected %08h", what, active,
                             transfer.address, ahb_hrdata, transfer.rdata));
        end
        error_seen = 1'b0;
      end

      // this edge took the address phase, which needs a response even when idle
      active = -1;
      if (next < ahb_script.size()) begin
        active = next;
        next++;
      end
    end
    #(HOLD_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_script.delete();
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge clk_fabric);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Wait until STATUS shows the core's copy current. After a write or a core reset the
  // first read must show it; after a fabric reset no bound is given, so it is polled.
  task automatic wait_cfg_current(input string what, input bit bounded = 1'b1);
    logic [31:0] status;
    fabric_cycles(STATUS_LAG);
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      ahb_read(REG_STATUS, status);
      if (status[CFG_CURRENT]) begin
        return;
      end
      if (poll == 0 && bounded) begin
        error_at($sformatf("%s: CFG_CURRENT low %0d fabric cycles on (STATUS %08h)", what, STATUS_LAG, status));
      end
    end
    error_at($sformatf("%s: CFG_CURRENT still low after %0d reads (STATUS %08h)", what, STATUS_POLLS, status));
  endtask

  // wait for a STATUS bit to reach a value
  task automatic wait_status(input int bit_index, input bit value, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      ahb_read(REG_STATUS, status);
      if (status[bit_index] == value) begin
        return;
      end
    end
    error_at($sformatf("%s: STATUS bit %0d not %0d after %0d reads (STATUS %08h)", what, bit_index, value, STATUS_POLLS, status));
  endtask

  // case files
  function automatic bit readable(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_cases();
    int query;
    int previous;
    int lane;
    int errors_before;
    string path;
    errors_before = errors;

    // read the four files
    foreach (beat_mem[i]) beat_mem[i] = '0;
    foreach (fill_mem[i]) fill_mem[i] = '0;
    foreach (op_mem[i]) op_mem[i] = '0;
    foreach (expect_mem[i]) expect_mem[i] = '0;
    foreach (lane_rows[i]) lane_rows[i].delete();
    foreach (case_files[i]) begin
      path = {case_dir, "/", case_files[i]};
      if (!readable(path)) begin
        $display("ERROR: case file %s cannot be read", path);
        stop_run("missing case file");
      end
    end
    $readmemh({case_dir, "/beats.hex"}, beat_mem);
    $readmemh({case_dir, "/fills.hex"}, fill_mem);
    $readmemh({case_dir, "/ops.hex"}, op_mem);
    $readmemh({case_dir, "/expect.hex"}, expect_mem);

    // find the terminators
    beat_total = -1;
    for (int i = 0; i < MAX_BEATS; i++) begin
      if (&beat_mem[i]) begin
        beat_total = i;
        break;
      end
    end
    fill_total = -1;
    for (int i = 0; i < MAX_FILLS; i++) begin
      if (&fill_mem[i]) begin
        fill_total = i;
        break;
      end
    end
    query_total = -1;
    for (int i = 0; i < MAX_QUERIES; i++) begin
      if (&op_mem[i]) begin
        query_total = i;
        break;
      end
    end
    expect_total = -1;
    for (int i = 0; i < MAX_ROWS; i++) begin
      if (&expect_mem[i]) begin
        expect_total = i;
        break;
      end
    end
    if (beat_total < 0 || fill_total < 0 || query_total <= 0 || expect_total < 0) begin
      $display("ERROR: case files in %s lack a terminator or a query (beats %0d, fills %0d, ops %0d, rows %0d)",
               case_dir, beat_total, fill_total, query_total, expect_total);
      stop_run("unreadable case files");
    end

    // index beats by query
    for (int q = 0; q < MAX_QUERIES; q++) begin
      beats_from[q] = 0;
      beats_to[q] = 0;
      fills_from[q] = 0;
      fills_to[q] = 0;
      final_marks[q] = 0;
    end
    previous = 0;
    for (int i = 0; i < beat_total; i++) begin
      query = beat_query(i);
      if (query < previous || query >= query_total || beat_count(i) > 8 || beat_mem[i][271:265] != '0) begin
        error_at($sformatf("beats.hex line %0d: bad query %0d, count %0d or tlast", i + 2, query, beat_count(i)));
      end
      if (beats_to[query] == 0) begin
        beats_from[query] = i;
      end
      beats_to[query] = i + 1;
      previous = query;
    end

    // index fills by query
    previous = 0;
    for (int i = 0; i < fill_total; i++) begin
      query = int'(fill_mem[i][31:24]);
      if (query < previous || query >= query_total) begin
        error_at($sformatf("fills.hex line %0d: bad query %0d", i + 2, query));
      end
      if (fills_to[query] == 0) begin
        fills_from[query] = i;
      end
      fills_to[query] = i + 1;
      previous = query;
    end

    // rows by query and lane
    for (int i = 0; i < expect_total; i++) begin
      query = int'(expect_mem[i][47:40]);
      lane = int'(expect_mem[i][39:32]);
      if (query >= query_total) begin
        error_at($sformatf("expect.hex line %0d: bad query %0d", i + 2, query));
      end else if (lane == 8'hFF) begin
        final_marks[query]++;
      end else if (lane >= LANES || expect_mem[i][11:9] != lane[2:0]) begin
        error_at($sformatf("expect.hex line %0d: row %08h in lane %0d", i + 2, expect_mem[i][31:0], lane));
      end else begin
        lane_rows[query * LANES + lane].push_back(expect_mem[i][31:0]);
      end
    end
    for (int q = 0; q < query_total; q++) begin
      if (final_marks[q] != 1) begin
        error_at($sformatf("expect.hex: query %0d has %0d final-beat lines", q, final_marks[q]));
      end
    end
    if (errors > errors_before) begin
      stop_run($sformatf("case files in %s are malformed", case_dir));
    end
    $display("cases %s: %0d queries, %0d beats, %0d segment fills, %0d rows",
             case_dir, query_total, beat_total, fill_total, expect_total - query_total);
  endtask

  // queries
  function automatic int row_count(int query);
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      total += lane_rows[query * LANES + lane].size();
    end
    return total;
  endfunction

  // clear the checker for a query and arm the streams
  task automatic begin_query(int query, bit fills_first);
    clear_kept_rows();
    current_query = query;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_next[lane] = 0;
    end
    expected_now.delete();
    waiting_rows.delete();
    waiting_slot.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < lane_rows[query * LANES + lane].size(); i++) begin
        expected_now[lane_rows[query * LANES + lane][i]] = 1'b1;
      end
    end
    first_row_cycle = -1;
    window_start = -1;
    window_on = window_measure;
    query_done = 1'b0;
    query_active = 1'b1;
    final_offered = 1'b0;
    last_progress = cycle;
    $display("cycle %0d: query %0d, op %0d, %0d beats, %0d segments, %0d rows expected",
             cycle, query, op_mem[query][2:0], beats_to[query] - beats_from[query],
             fills_to[query] - fills_from[query], row_count(query));
    start_fill(fills_from[query], fills_to[query]);
    // The first two segments fill both halves; later ones wait for a release, so
    // they cannot come first.
    if (fills_first) begin
      core_cycles(2);
      while (fill_segments_done < fills_to[query] - fills_from[query] && fill_segments_done < 2) begin
        @(posedge clk_core);
      end
    end
    start_list(beats_from[query], beats_to[query]);
  endtask

  // wait for the final beat of the running query
  task automatic wait_query();
    while (!query_done) begin
      @(posedge clk_core);
    end
    $display("cycle %0d: query %0d ended", cycle, current_query);
  endtask

  // Set QUERY_OP for a query and wait until the core has it. A value that is already
  // in place is not written again, so a query can check a copy sent after a reset.
  task automatic set_op(int query);
    logic [31:0] current;
    ahb_read(REG_QUERY_OP, current);
    if (current != {29'h0, op_mem[query][2:0]}) begin
      ahb_write(REG_QUERY_OP, {29'h0, op_mem[query][2:0]});
      wait_cfg_current($sformatf("query %0d", query));
    end else begin
      wait_cfg_current($sformatf("query %0d", query), 1'b0);
    end
  endtask

  // compare QUERY_COUNT with the queries ended since the last core reset
  task automatic check_query_count(input string what);
    fabric_cycles(STATUS_LAG);
    ahb_expect(REG_QUERY_COUNT, {16'h0, queries_ended[15:0]}, what);
  endtask

  // Hold the last segment's fill back until the lists have ended, so that the last
  // positions wait in the slices with every tag free, and the query must not end
  // before they are gathered.
  task automatic query_with_late_fill(int query);
    longint started;
    set_op(query);
    begin_query(query, 1'b0);
    start_fill(fills_from[query], fills_to[query] - 1);
    started = cycle;
    while (list_index < beats_to[query] && cycle - started < 3000) begin
      @(posedge clk_core);
    end
    core_cycles(300);
    while (fill_index < fill_end || fill_beat != 0) begin
      @(posedge clk_core);
    end
    $display("cycle %0d: query %0d, last segment filled late", cycle, query);
    start_fill(fills_to[query] - 1, fills_to[query]);
    wait_query();
  endtask

  task automatic run_query(int query);
    set_op(query);
    begin_query(query, 1'b0);
    wait_query();
  endtask

  // stop both streams, as after a core reset
  task automatic abort_query();
    start_list(0, 0);
    start_fill(0, 0);
    query_active = 1'b0;
    query_done = 1'b0;
    waiting_rows.delete();
    waiting_slot.delete();
  endtask

  // resets

  // wait a random fraction of a core period, so an edge of the reset is never on a clock edge
  task automatic off_edge();
    #(0.1 + 0.6 * period_ns * ($urandom_range(1000) / 1000.0));
  endtask

  task automatic core_reset_pulse(real length_ns);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse(real length_ns);
    rst_fabric_n = 1'b0;
    #(length_ns);
    rst_fabric_n = 1'b1;
  endtask

  // reset both domains, as at power-on
  task automatic power_on_reset();
    #0.2;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    core_cycles(4);
    fabric_cycles(4);
    checks_on = 1'b1;
    check_core_ports("power-on reset");
    check_fabric_ports("power-on reset");
    off_edge();
    rst_core_n = 1'b1;
    #3.1;
    rst_fabric_n = 1'b1;
    fabric_cycles(STATUS_LAG);
  endtask

  // runs

  // every query of the case in order
  task automatic run_all();
    for (int query = 0; query < query_total; query++) begin
      if (test_name == "stalls") begin
        set_op(query);
        begin_query(query, 1'b0);
        stall_phases(query);
        wait_query();
      end else if (test_name == "review") begin
        set_op(query);
        begin_query(query, 1'b0);
        review_stall();
        wait_query();
      end else if (test_name == "edges" && query % 2 == 0 && query + 1 < query_total) begin
        query_with_early_beat(query);
        query++;
      end else if (test_name == "mix" && query % 2 == 1 && fills_to[query] - fills_from[query] >= 2) begin
        query_with_late_fill(query);
      end else if (test_name == "pages" && query == 0 && query_total > 1) begin
        query_with_fill_at_final(query);
        query++;
      end else if (test_name == "latency" || test_name == "workload" || test_name == "random_banks") begin
        set_op(query);
        begin_query(query, 1'b1);
        wait_query();
      end else begin
        run_query(query);
      end
    end
  endtask

  // Stall the result in three phases by rows delivered: single low cycles, then
  // 20-cycle lows, then res_tready high, where the rate is measured until a lane runs
  // out of rows.
  task automatic stall_phases(int query);
    longint total;
    longint start_rows;
    total = row_count(query);
    start_rows = rows_out;
    ready_mode = READY_SINGLE;
    $display("cycle %0d: res_tready low for single cycles", cycle);
    while (!query_done && (rows_out - start_rows) * 3 < total) begin
      @(posedge clk_core);
    end
    ready_mode = READY_TWENTY;
    $display("cycle %0d: res_tready low for 20 cycles at a time", cycle);
    while (!query_done && (rows_out - start_rows) * 3 < 2 * total) begin
      @(posedge clk_core);
    end
    ready_mode = READY_HIGH;
    $display("cycle %0d: res_tready high", cycle);
    window_by_lanes = 1'b1;
    window_on = 1'b1;
  endtask

  // Offer the next query's first beat, for a list that has ended, while this query's
  // final beat is held back, and check that it waits for the final beat.
  task automatic query_with_early_beat(int query);
    int next;
    next = query + 1;
    set_op(query);
    #(HOLD_NS);
    hold_final = 1'b1;
    begin_query(query, 1'b0);
    while (list_index < beats_to[query]) begin
      @(posedge clk_core);
    end

    // write the next operations while this query runs, which must not change it
    set_op(next);
    early_query = next;
    early_taken = -1;
    $display("cycle %0d: query %0d offers its first beat before query %0d has ended", cycle, next, query);
    start_list(beats_from[next], beats_to[next]);
    while (!(res_tvalid && res_tlast)) begin
      @(posedge clk_core);
    end
    core_cycles(32);
    #(HOLD_NS);
    hold_final = 1'b0;
    wait_query();
    $display("early beat of query %0d taken %0d cycles after the final beat, %0d beats taken before it",
             next, early_taken - final_beat_cycle, early_beats);
    early_beats = 0;
    if (early_beats > EARLY_BEATS_MAX) begin
      error_at($sformatf("query %0d: %0d beats taken before the final beat of query %0d was offered",
                         next, early_beats, query));
    end
    early_query = -1;

    // run the next query from the beat already offered
    begin_query_checks(next);
    $display("cycle %0d: query %0d, op %0d, %0d beats, %0d segments, %0d rows expected", cycle, next,
             op_mem[next][2:0], beats_to[next] - beats_from[next], fills_to[next] - fills_from[next], row_count(next));
    start_fill(fills_from[next], fills_to[next]);
    wait_query();
  endtask

  // Hold the final beat until every fill of the query is in, then offer the next
  // query's first fill beat in the cycle of the final beat's handshake. That fill
  // belongs to the next query, which must gather from it.
  task automatic query_with_fill_at_final(int query);
    int next;
    longint final_cycle;
    next = query + 1;
    set_op(query);
    fill_final_first = fills_from[next];
    fill_final_end = fills_to[next];
    fill_switched = 1'b0;
    fill_first_taken = -1;
    fill_at_final = 1'b1;
    #(HOLD_NS);
    hold_final = 1'b1;
    begin_query(query, 1'b0);
    wait_query();
    fill_at_final = 1'b0;
    if (!fill_switched) begin
      error_at($sformatf("query %0d: the next fill was not offered with the final beat", query));
    end
    final_cycle = final_beat_cycle;
    $display("cycle %0d: next fill offered from cycle %0d, final beat at cycle %0d", cycle, fill_switch_cycle + 1, final_cycle);

    set_op(next);
    begin_query_checks(next);
    fill_switched = 1'b0;
    $display("cycle %0d: query %0d, op %0d, %0d beats, %0d segments, %0d rows expected", cycle, next,
             op_mem[next][2:0], beats_to[next] - beats_from[next], fills_to[next] - fills_from[next], row_count(next));
    start_list(beats_from[next], beats_to[next]);
    wait_query();
    $display("first fill beat of query %0d taken %0d cycles after the final beat of query %0d",
             next, fill_first_taken - final_cycle, query);
  endtask

  // Hold res_tready low for 1,500 cycles from the first row, so rows wait in the
  // reorder buffers while the slices move on to the next page.
  task automatic review_stall();
    while (first_row_cycle < 0 && !query_done) begin
      @(posedge clk_core);
    end
    if (query_done) begin
      return;
    end
    ready_mode = READY_LOW;
    $display("cycle %0d: res_tready low for 1500 cycles", cycle);
    core_cycles(1500);
    ready_mode = READY_HIGH;
  endtask

  // Hold res_tready low through a query whose two rows fill the result register and
  // the skid, so that its final beat waits, and offer the next query meanwhile. The
  // next query's fill comes before that final beat, against the interface's fill
  // rule, because no legal traffic puts a row in a lane while a final beat waits.
  task automatic hold_final_beat(int query);
    int next;
    longint started;
    longint ended_before;
    longint final_cycle;
    logic [31:0] count;
    next = query + 1;
    set_op(query);
    ready_mode = READY_LOW;
    begin_query(query, 1'b0);

    // queue the next query's beats behind this one's
    while (list_index < beats_to[query]) begin
      @(posedge clk_core);
    end
    set_op(next);
    early_beats = 0;
    $display("cycle %0d: query %0d offers its beats while res_tready is low", cycle, next);
    start_list(beats_from[next], beats_to[next]);

    // A third beat taken shows that the unit has ended the query and cleared its lists.
    started = cycle;
    while (early_beats <= EARLY_BEATS_MAX && cycle - started < 3000) begin
      @(posedge clk_core);
    end
    $display("cycle %0d: %0d beats of query %0d taken, final beat of query %0d not offered", cycle, early_beats,
             next, query);

    // fill the next query's segments and let its rows reach the lanes
    if (fills_to[next] > fills_from[next]) begin
      start_fill(fills_from[next], fills_to[next]);
      core_cycles(2);
      while (fill_index < fill_end || fill_beat != 0) begin
        @(posedge clk_core);
      end
    end
    core_cycles(200);

    // release the result and check both queries from one stream
    chained_query = next;
    ended_before = queries_ended;
    $display("cycle %0d: res_tready high, %0d beats of query %0d taken before the final beat of query %0d",
             cycle, early_beats, next, query);
    ready_mode = READY_HIGH;
    while (queries_ended == ended_before) begin
      @(posedge clk_core);
    end
    final_cycle = final_beat_cycle;
    $display("cycle %0d: query %0d ended", final_cycle, query);
    early_beats = 0;

    // Both queries were counted inside the unit, so a final beat lost between them
    // shows as a count ahead of the final beats.
    started = cycle;
    while (!query_done && cycle - started < 2000) begin
      @(posedge clk_core);
    end
    if (!query_done) begin
      ahb_read(REG_QUERY_COUNT, count);
      error_at($sformatf("query %0d: no final beat %0d cycles after the final beat of query %0d (%0d of %0d rows, QUERY_COUNT %0d, %0d final beats)",
                         next, cycle - final_cycle, query, lane_next.sum(), row_count(next), count, queries_ended));
      stop_run("no final beat");
      return;
    end
    $display("cycle %0d: query %0d ended", cycle, next);
    if (first_row_cycle >= 0) begin
      $display("first row of query %0d taken %0d cycles after the final beat of query %0d", next,
               first_row_cycle - final_cycle, query);
    end
  endtask

  // Counts of the final-beat state, written by tb/mgu_probes.sv in the probe build
  // alone. They read -1 in a bench built without it.
  longint final_hold_cycles = -1;
  longint final_term_cycles = -1;

  // a row waits in a lane while the final beat waits
  task automatic run_final_hold();
    hold_final_beat(0);
    if (final_hold_cycles < 0) begin
      error_at("final_hold: built without tb/mgu_probes.sv, so the lanes cannot be counted");
    end else begin
      $display("final_hold: %0d cycles with the final beat pending and a lane holding a row", final_hold_cycles);
      $display("final_hold: %0d cycles in which only the final beat kept a lane's one row", final_term_cycles);
      if (final_hold_cycles == 0 || final_term_cycles == 0) begin
        error_at("final_hold: the final beat never waited while a lane held a row alone");
      end
    end
  endtask

  // register accesses and the configuration handshake
  task automatic run_ahb();
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] decoy;
    int response;
    int query;
    longint busy_from;

    // reset values
    $display("ahb: reset values");
    ahb_expect(REG_ID, ID_VALUE, "ID");
    ahb_expect(REG_QUERY_OP, QUERY_OP_RESET, "QUERY_OP after reset");
    ahb_expect(REG_QUERY_COUNT, 32'h0, "QUERY_COUNT after reset");
    wait_cfg_current("after reset", 1'b0);
    ahb_read(REG_STATUS, status);
    if (status[3:1] != 3'b000) begin
      error_at($sformatf("STATUS after reset reads %08h", status));
    end

    // read-only, unmapped and sub-word addresses
    $display("ahb: read-only and unmapped registers");
    ahb_write(REG_ID, 32'h1234_5678);
    ahb_expect(REG_ID, ID_VALUE, "ID after a write");
    ahb_write(REG_QUERY_COUNT, 32'hFFFF);
    ahb_expect(REG_QUERY_COUNT, 32'h0, "QUERY_COUNT after a write");
    ahb_expect(12'h010, 32'h0, "unmapped 0x010");
    ahb_write(12'hFFC, 32'hFFFF_FFFF);
    ahb_expect(12'hFFC, 32'h0, "unmapped 0xFFC after a write");
    ahb_write(12'h007, 32'h5);
    ahb_expect(12'h006, 32'h5, "QUERY_OP at a sub-word address");
    ahb_expect(REG_QUERY_OP, 32'h5, "QUERY_OP written at 0x007");

    // transfers that are not for this slave
    $display("ahb: idle transfers and other slaves");
    @(posedge clk_fabric);
    #(HOLD_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_QUERY_OP;
    ahb_hwrite = 1'b1;
    @(posedge clk_fabric);
    #(HOLD_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h2;
    @(posedge clk_fabric);
    #(HOLD_NS);
    ahb_hsel = 1'b0;
    ahb_hwdata = 32'h3;
    @(posedge clk_fabric);
    if (!ahb_hreadyout || ahb_hresp) begin
      error_at("AHB: idle transfer did not answer OKAY");
    end
    ahb_expect(REG_QUERY_OP, 32'h5, "QUERY_OP after idle transfers");

    // Hold an address phase while another slave inserts waits, with that slave's
    // data on the bus, so an early capture shows as a wrong value.
    @(posedge clk_fabric);
    #(HOLD_NS);
    other_slave_wait = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_QUERY_OP;
    ahb_hwrite = 1'b1;
    ahb_hwdata = 32'h1;
    fabric_cycles(2);
    #(HOLD_NS);
    other_slave_wait = 1'b0;
    @(posedge clk_fabric);
    #(HOLD_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h6;
    @(posedge clk_fabric);
    if (!ahb_hreadyout || ahb_hresp) begin
      error_at("AHB: write after another slave's waits did not answer OKAY");
    end
    ahb_expect(REG_QUERY_OP, 32'h6, "QUERY_OP after another slave's wait states");

    // sizes other than a word
    $display("ahb: ERROR responses");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      ahb_access(1'b1, REG_QUERY_OP, 32'h1, 3'(size), 1'b0, rdata, response);
      if (response != AHB_ERROR) begin
        error_at($sformatf("AHB write with hsize %0d: response %0d, expected ERROR", size, response));
      end
      ahb_access(1'b0, REG_ID, 32'h0, 3'(size), 1'b0, rdata, response);
      if (response != AHB_ERROR) begin
        error_at($sformatf("AHB read with hsize %0d: response %0d, expected ERROR", size, response));
      end
    end
    ahb_expect(REG_QUERY_OP, 32'h6, "QUERY_OP after ERROR writes");

    // pipelined transfers, each address phase in the data phase of the one before
    $display("ahb: pipelined transfers with IDLE, BUSY, SEQ and hsel low");
    ahb_add(1'b1, HTRANS_NONSEQ, 1'b1, REG_QUERY_OP, 32'h3);
    ahb_add(1'b1, HTRANS_NONSEQ, 1'b0, REG_QUERY_OP, 32'h0, 1'b1, 32'h3);
    ahb_add(1'b1, HTRANS_SEQ, 1'b0, REG_ID, 32'h0, 1'b1, ID_VALUE);
    ahb_add(1'b1, HTRANS_SEQ, 1'b1, REG_QUERY_OP, 32'h2);
    ahb_add(1'b1, HTRANS_SEQ, 1'b1, REG_QUERY_OP, 32'h1);
    ahb_add(1'b1, HTRANS_SEQ, 1'b0, REG_QUERY_OP, 32'h0, 1'b1, 32'h1);
    ahb_add(1'b1, HTRANS_BUSY, 1'b1, REG_QUERY_OP, 32'h4);
    ahb_add(1'b1, HTRANS_SEQ, 1'b0, REG_QUERY_OP, 32'h0, 1'b1, 32'h1);
    ahb_add(1'b1, HTRANS_IDLE, 1'b1, REG_QUERY_OP, 32'h5);
    ahb_add(1'b0, HTRANS_NONSEQ, 1'b1, REG_QUERY_OP, 32'h6);
    ahb_add(1'b0, HTRANS_IDLE, 1'b0, REG_ID, 32'h0);
    ahb_add(1'b1, HTRANS_NONSEQ, 1'b0, REG_QUERY_OP, 32'h0, 1'b1, 32'h1);
    ahb_add(1'b1, HTRANS_NONSEQ, 1'b1, REG_QUERY_COUNT, 32'hFFFF);
    ahb_add(1'b1, HTRANS_NONSEQ, 1'b0, REG_QUERY_COUNT, 32'h0, 1'b1, 32'h0);
    ahb_add(1'b1, HTRANS_NONSEQ, 1'b1, 12'h020, 32'h7);
    ahb_add(1'b1, HTRANS_SEQ, 1'b0, 12'h020, 32'h0, 1'b1, 32'h0);
    ahb_add(1'b1, HTRANS_NONSEQ, 1'b1, REG_QUERY_OP, 32'h4, 1'b0, 32'h0, 3'd0, 1'b1);
    ahb_add(1'b1, HTRANS_IDLE, 1'b0, REG_QUERY_OP, 32'h0);
    ahb_add(1'b1, HTRANS_NONSEQ, 1'b0, REG_QUERY_OP, 32'h0, 1'b1, 32'h1);
    ahb_add(1'b1, HTRANS_NONSEQ, 1'b0, REG_ID, 32'h0, 1'b0, 32'h0, 3'd1, 1'b1);
    ahb_add(1'b1, HTRANS_NONSEQ, 1'b1, REG_QUERY_OP, 32'h2);
    ahb_add(1'b1, HTRANS_NONSEQ, 1'b0, REG_QUERY_OP, 32'h0, 1'b1, 32'h2);
    ahb_add(1'b0, HTRANS_IDLE, 1'b0, REG_ID, 32'h0);
    ahb_add(1'b1, HTRANS_NONSEQ, 1'b1, REG_QUERY_OP, 32'h6);
    ahb_add(1'b1, HTRANS_NONSEQ, 1'b0, REG_STATUS, 32'h0);
    ahb_add(1'b1, HTRANS_SEQ, 1'b0, REG_QUERY_OP, 32'h0, 1'b1, 32'h6);
    ahb_run_script("pipelined transfers");
    wait_cfg_current("pipelined writes");

    // configuration after one write
    $display("ahb: configuration after one write");
    query = 0;
    set_op(query);
    ahb_expect(REG_QUERY_OP, {29'h0, op_mem[query][2:0]}, "QUERY_OP readback");
    begin_query(query, 1'b0);

    // BUSY while the query runs
    while (first_beat_cycle < 0 || list_index == beats_from[query]) begin
      @(posedge clk_core);
    end
    busy_from = cycle;
    fabric_cycles(STATUS_LAG);
    ahb_read(REG_STATUS, status);
    if (!query_done && !status[BUSY]) begin
      error_at($sformatf("STATUS %08h: BUSY low while query %0d runs", status, query));
    end
    wait_query();
    fabric_cycles(STATUS_LAG);
    ahb_read(REG_STATUS, status);
    if (status[BUSY]) begin
      error_at($sformatf("STATUS %08h: BUSY high after the final beat", status));
    end
    check_query_count("QUERY_COUNT after one query");

    // configuration after two writes, back to back and then spaced
    for (int gap = 0; gap < 6; gap++) begin
      query = (1 + gap) % query_total;
      decoy = {29'h0, ~op_mem[query][2:0]};
      $display("ahb: configuration after two writes, %0d fabric cycles apart, query %0d", gap, query);
      if (gap == 0) begin
        ahb_write_pair(REG_QUERY_OP, decoy, {29'h0, op_mem[query][2:0]});
      end else begin
        ahb_write(REG_QUERY_OP, decoy);
        fabric_cycles(gap - 1);
        ahb_write(REG_QUERY_OP, {29'h0, op_mem[query][2:0]});
      end
      ahb_expect(REG_QUERY_OP, {29'h0, op_mem[query][2:0]}, "QUERY_OP after two writes");
      wait_cfg_current("two writes");
      if (gap % 2 == 0 || gap == 5) begin
        begin_query(query, 1'b0);
        wait_query();
      end
    end

    // FILL_ERROR from a misplaced fill_tlast; the segment still ends after beat 1023
    query = query_total > 1 ? 1 : 0;
    $display("ahb: fill_tlast on beat 300, query %0d", query);
    set_op(query);
    fill_bad_last = 300;
    begin_query(query, 1'b0);
    wait_query();
    wait_status(FILL_ERROR, 1'b1, "misplaced fill_tlast");
    check_query_count("QUERY_COUNT after several queries");

    // core reset: ERROR for QUERY_OP, status, and the register file sent again
    $display("ahb: write during a core reset");
    off_edge();
    rst_core_n = 1'b0;
    fabric_cycles(STATUS_LAG);
    wait_status(CORE_RESET, 1'b1, "core reset");
    ahb_read(REG_STATUS, status);
    if (status[CFG_CURRENT]) begin
      error_at($sformatf("STATUS %08h: CFG_CURRENT high during a core reset", status));
    end
    decoy = {29'h0, ~op_mem[query][2:0]};
    ahb_access(1'b1, REG_QUERY_OP, decoy, 3'd2, 1'b0, rdata, response);
    if (response != AHB_ERROR) begin
      error_at($sformatf("write to QUERY_OP during a core reset: response %0d, expected ERROR", response));
    end
    ahb_expect(REG_QUERY_OP, {29'h0, op_mem[query][2:0]}, "QUERY_OP after a write in core reset");
    ahb_write(REG_ID, 32'h0);
    off_edge();
    rst_core_n = 1'b1;
    wait_cfg_current("after core reset");
    ahb_read(REG_STATUS, status);
    if (status[CORE_RESET] || status[FILL_ERROR]) begin
      error_at($sformatf("STATUS %08h after core reset: CORE_RESET or FILL_ERROR high", status));
    end
    ahb_expect(REG_QUERY_COUNT, 32'h0, "QUERY_COUNT after core reset");
    begin_query(query, 1'b0);
    wait_query();
    check_query_count("QUERY_COUNT after reset and one query");
  endtask

  // Arm a query to start again while the core reset is asserted. The fill beat is
  // offered in the first cycle after the reset ends, and so is the first list beat
  // when the query uses the reset value of QUERY_OP.
  task automatic arm_restart(int query);
    begin_query_checks(query);
    start_fill(fills_from[query], fills_to[query]);
    if (op_mem[query][2:0] == QUERY_OP_RESET[2:0]) begin
      start_list(beats_from[query], beats_to[query]);
    end else begin
      start_list(0, 0);
    end
  endtask

  // After the reset ends, read STATUS in the first fabric cycle, wait for the register
  // file to send QUERY_OP again, and run the query to its end.
  task automatic finish_restart(int query);
    int response;
    logic [31:0] rdata;
    ahb_access(1'b0, REG_STATUS, 32'h0, 3'd2, 1'b1, rdata, response);
    if (response != AHB_OKAY) begin
      error_at($sformatf("STATUS read in the first fabric cycle after core reset: response %0d", response));
    end
    $display("cycle %0d: restart query %0d", cycle, query);
    wait_cfg_current("restart");
    if (op_mem[query][2:0] != QUERY_OP_RESET[2:0]) begin
      start_list(beats_from[query], beats_to[query]);
    end
    wait_query();
  endtask

  // checker state for a query whose streams the caller starts
  function automatic void begin_query_checks(int query);
    clear_kept_rows();
    current_query = query;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_next[lane] = 0;
    end
    expected_now.delete();
    waiting_rows.delete();
    waiting_slot.delete();
    first_row_cycle = -1;
    window_start = -1;
    query_done = 1'b0;
    query_active = 1'b1;
    final_offered = 1'b0;
    last_progress = cycle;
  endfunction

  // Run a query and hit it with a core reset after a given number of cycles, then
  // run it again from the beginning.
  task automatic query_with_core_reset(int query, int delay, real length_ns, real stopped_ns);
    set_op(query);
    begin_query(query, 1'b0);
    core_cycles(delay);
    if (query_done) begin
      $display("cycle %0d: query %0d ended before its reset", cycle, query);
      return;
    end
    off_edge();
    $display("cycle %0d: core reset for %0.3f ns in query %0d after %0d of its rows", cycle, length_ns, query,
             lane_next.sum());
    rst_core_n = 1'b0;
    arm_restart(query);
    if (stopped_ns > 0.0) begin
      #1.0;
      core_clock_run = 1'b0;
      for (int step = 0; step < int'(stopped_ns); step++) begin
        #1.0;
        check_core_ports("core clock stopped");
      end
      core_clock_run = 1'b1;
    end
    #(length_ns);
    rst_core_n = 1'b1;
    finish_restart(query);
  endtask

  // Sweep a minimum-length core reset over the configuration handshake, one core
  // cycle further on each time, and check the query that follows.
  task automatic sweep_core_reset(int points);
    int query;
    logic [31:0] decoy;
    for (int step = 0; step < points; step++) begin
      query = step % query_total;
      decoy = {29'h0, ~op_mem[query][2:0]};
      ahb_write(REG_QUERY_OP, decoy);
      wait_cfg_current("decoy");
      ahb_write(REG_QUERY_OP, {29'h0, op_mem[query][2:0]});
      core_cycles(step);
      off_edge();
      $display("cycle %0d: minimum core reset %0d core cycles after a QUERY_OP write", cycle, step);
      core_reset_pulse(period_ns);
      core_cycles(2);
      wait_cfg_current("after a core reset in the handshake");
      ahb_expect(REG_QUERY_OP, {29'h0, op_mem[query][2:0]}, "QUERY_OP after a core reset");
      begin_query(query, 1'b0);
      wait_query();
    end
  endtask

  // run a query undisturbed and measure it in core cycles, to place resets inside it
  task automatic timed_query(input int query, output int span);
    longint start;
    start = cycle;
    run_query(query);
    span = int'(cycle - start);
    $display("query %0d takes %0d cycles undisturbed", query, span);
  endtask

  // core reset alone
  task automatic run_reset_core();
    int query;
    int span;
    timed_query(0, span);
    $display("reset_core: long reset in mid-traffic, core clock stopped");
    query_with_core_reset(0, span * 3 / 4, 40.0, 20.0);
    check_query_count("QUERY_COUNT after the restarted query");

    // minimum-length resets during fill, list and result traffic
    $display("reset_core: minimum-length resets in mid-traffic");
    for (int point = 1; point < 6; point++) begin
      query = point % query_total;
      query_with_core_reset(query, span * point / 6, period_ns, 0.0);
    end

    $display("reset_core: minimum-length resets across the configuration handshake");
    sweep_core_reset(16);
  endtask

  // Run a query, and during its traffic write QUERY_OP and cut the write or its
  // handshake with a fabric reset, offset fabric cycles after the write's address phase
  // is driven. The query keeps its operations and ends normally.
  task automatic query_with_fabric_reset(int query, int offset, real length_ns, real stopped_ns);
    logic [31:0] rdata;
    logic [31:0] next_op;
    int response;
    set_op(query);
    begin_query(query, 1'b0);
    core_cycles(1500);

    // write, cut at the chosen cycle
    @(posedge clk_fabric);
    #(HOLD_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_QUERY_OP;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    if (offset > 0) begin
      @(posedge clk_fabric);
      #(HOLD_NS);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = {29'h0, ~op_mem[query][2:0]};
    end
    if (offset > 1) begin
      @(posedge clk_fabric);
      if (!ahb_hreadyout || ahb_hresp) begin
        error_at("QUERY_OP write before a fabric reset did not answer OKAY");
      end
      fabric_cycles(offset - 2);
    end
    #(0.2 + 2.0 * ($urandom_range(1000) / 1000.0));
    $display("cycle %0d: fabric reset for %0.3f ns, %0d fabric cycles into a QUERY_OP write", cycle, length_ns, offset);
    rst_fabric_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;

    // stop the clock and offer a write while the reset is held
    if (stopped_ns > 0.0) begin
      #1.0;
      fabric_clock_run = 1'b0;
      for (int step = 0; step < int'(stopped_ns); step++) begin
        #1.0;
        check_fabric_ports("fabric clock stopped");
      end
      fabric_clock_run = 1'b1;
      @(posedge clk_fabric);
      #(HOLD_NS);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = REG_QUERY_OP;
      @(posedge clk_fabric);
      #(HOLD_NS);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = 32'h1;
    end
    #(length_ns);
    rst_fabric_n = 1'b1;

    // write the next query's operations in the first fabric cycle after the reset
    next_op = {29'h0, op_mem[(query + 1) % query_total][2:0]};
    ahb_access(1'b1, REG_QUERY_OP, next_op, 3'd2, 1'b1, rdata, response);
    if (response != AHB_OKAY) begin
      error_at($sformatf("write in the first fabric cycle after reset: response %0d", response));
    end
    ahb_read(REG_QUERY_OP, rdata);
    if (rdata != QUERY_OP_RESET && rdata != next_op) begin
      error_at($sformatf("QUERY_OP after fabric reset reads %08h", rdata));
    end
    $display("cycle %0d: QUERY_OP reads %0d after a write in the first fabric cycle", cycle, rdata);
    wait_cfg_current("after fabric reset", 1'b0);
    wait_query();
  endtask

  // fabric reset alone
  task automatic run_reset_fabric();
    $display("reset_fabric: long reset in mid-traffic, fabric clock stopped");
    query_with_fabric_reset(0, 1, 20.0, 30.0);
    check_query_count("QUERY_COUNT after a fabric reset");

    $display("reset_fabric: minimum-length resets across an AHB write and its handshake");
    for (int offset = 0; offset < 10; offset++) begin
      query_with_fabric_reset((offset + 1) % query_total, offset, 2.5, 0.0);
    end
    check_query_count("QUERY_COUNT after fabric resets");
  endtask

  // both resets at minimum length from random points in a query
  task automatic run_reset_both();
    int query;
    int delay;
    int span;
    real skew;
    timed_query(0, span);
    for (int round = 0; round < 6; round++) begin
      query = $urandom_range(query_total - 1);
      delay = $urandom_range(span - 50, 20);
      set_op(query);
      begin_query(query, 1'b0);
      core_cycles(delay);
      if (query_done) begin
        continue;
      end
      off_edge();
      if (round % 2 == 0) begin
        $display("cycle %0d: both resets together, query %0d", cycle, query);
        fork
          core_reset_pulse(period_ns);
          fabric_reset_pulse(2.5);
        join
      end else begin
        skew = 2.0 * ($urandom_range(1000) / 1000.0);
        $display("cycle %0d: overlapping resets, core %0.3f ns after fabric, query %0d", cycle, skew, query);
        fork
          fabric_reset_pulse(2.5);
          begin
            #(skew);
            core_reset_pulse(period_ns);
          end
        join
      end

      // Stop the streams only now, because rows keep coming until the core reset asserts.
      abort_query();
      fabric_cycles(3);
      ahb_expect(REG_QUERY_OP, QUERY_OP_RESET, "QUERY_OP after both resets");
      set_op(query);
      begin_query(query, 1'b0);
      wait_query();
    end
  endtask

  // QUERY_COUNT while rows wait

  // Hold res_tready low through each query, so that its rows wait in the result register
  // and its skid once the lists and fills are in. The query has not ended until they are
  // taken, so QUERY_COUNT must still read the queries before it, with BUSY high.
  task automatic run_query_count();
    logic [31:0] status;
    logic [31:0] count;
    logic [7:0] lanes;
    for (int query = 0; query < query_total; query++) begin
      set_op(query);
      ready_mode = READY_LOW;
      core_cycles(2);
      begin_query(query, 1'b0);
      core_cycles(2);

      // wait for the last list beat and the last fill beat
      while (list_index < beats_to[query] || fill_index < fill_end || fill_beat != 0) begin
        @(posedge clk_core);
      end
      core_cycles(400);

      // read the status with the rows still waiting
      for (int lane = 0; lane < LANES; lane++) begin
        lanes[lane] = res_tkeep[12 * lane];
      end
      if (!res_tvalid || res_tlast || lanes == '0) begin
        error_at($sformatf("query %0d: no row waits at res_ (res_tvalid %0d, res_tlast %0d, lanes %08b)",
                           query, res_tvalid, res_tlast, lanes));
      end
      ahb_read(REG_STATUS, status);
      ahb_read(REG_QUERY_COUNT, count);
      $display("cycle %0d: query %0d holds rows in lanes %08b, STATUS %08h, QUERY_COUNT %0d, %0d queries taken",
               cycle, query, lanes, status, count, queries_ended);
      if (count != {16'h0, queries_ended[15:0]}) begin
        error_at($sformatf("query %0d: QUERY_COUNT %0d while its rows wait in lanes %08b, expected %0d",
                           query, count, lanes, queries_ended));
      end
      if (!status[BUSY]) begin
        error_at($sformatf("query %0d: BUSY low while its rows wait (STATUS %08h)", query, status));
      end

      // take the rows and the final beat
      ready_mode = READY_HIGH;
      wait_query();
      check_query_count($sformatf("QUERY_COUNT after query %0d", query));
    end
  endtask

  // CFG_CURRENT after a QUERY_OP write

  // announce a query whose checks the caller has begun
  function automatic void show_query(int query);
    $display("cycle %0d: query %0d, op %0d, %0d beats, %0d segments, %0d rows expected", cycle, query,
             op_mem[query][2:0], beats_to[query] - beats_from[query], fills_to[query] - fills_from[query],
             row_count(query));
  endfunction

  // Write QUERY_OP and wait until the core has the value. A value already in place is
  // not written again.
  task automatic set_op_value(input logic [2:0] value);
    logic [31:0] current;
    ahb_read(REG_QUERY_OP, current);
    if (current != {29'h0, value}) begin
      ahb_write(REG_QUERY_OP, {29'h0, value});
      wait_cfg_current($sformatf("QUERY_OP %0d", value));
    end else begin
      wait_cfg_current($sformatf("QUERY_OP %0d", value), 1'b0);
    end
  endtask

  // fill a query's segments ahead of its first list beat
  task automatic fill_ahead(int query);
    start_fill(fills_from[query], fills_to[query]);
    core_cycles(2);
    while (fill_index < fill_end || fill_beat != 0) begin
      @(posedge clk_core);
    end
  endtask

  // STATUS reads after each write
  localparam int STATUS_READS = STATUS_LAG + 4;

  // Write QUERY_OP with the next address phase a STATUS read, and keep reading STATUS
  // back to back. The query with the new value starts at the first read that shows
  // CFG_CURRENT, as software would start it, and its rows must be those of that value.
  task automatic run_cfg_current();
    logic [2:0] old_op;
    logic [2:0] new_op;
    logic [STATUS_READS-1:0] current;
    string pattern;
    int query;
    int first_high;
    rows_kept = 1'b1;
    for (int attempt = 0; attempt < 8; attempt++) begin
      new_op = 3'(attempt);
      old_op = 3'((3 * attempt + 5) % 8);
      query = ops_query(new_op);
      set_op_value(old_op);
      fill_ahead(query);
      wait_cfg_current("before the write");

      // write, then read STATUS in the write's data phase and every cycle after it
      @(posedge clk_fabric);
      #(HOLD_NS);
      ahb_hsel = 1'b1;
      ahb_htrans = HTRANS_NONSEQ;
      ahb_haddr = REG_QUERY_OP;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      @(posedge clk_fabric);
      #(HOLD_NS);
      ahb_hwdata = {29'h0, new_op};
      ahb_haddr = REG_STATUS;
      ahb_hwrite = 1'b0;
      @(posedge clk_fabric);
      if (!ahb_hreadyout || ahb_hresp) begin
        error_at($sformatf("QUERY_OP write of %0d before a STATUS read did not answer OKAY", new_op));
      end
      first_high = -1;
      for (int read = 0; read < STATUS_READS; read++) begin
        #(HOLD_NS);
        ahb_hwdata = 32'h0;
        if (read == STATUS_READS - 1) begin
          ahb_hsel = 1'b0;
          ahb_htrans = HTRANS_IDLE;
        end
        @(posedge clk_fabric);
        if (!ahb_hreadyout || ahb_hresp) begin
          error_at($sformatf("STATUS read %0d after a QUERY_OP write did not answer OKAY", read));
        end
        current[read] = ahb_hrdata[CFG_CURRENT];
        if (current[read] && first_high < 0) begin
          first_high = read;
          begin_query_checks(query);
          show_query(query);
          start_list(beats_from[query], beats_to[query]);
        end
      end

      // check the reads, first one in the write's data phase
      pattern = "";
      for (int read = 0; read < STATUS_READS; read++) begin
        pattern = {pattern, current[read] ? "1" : "0"};
      end
      $display("cycle %0d: QUERY_OP %0d over %0d, CFG_CURRENT in back-to-back STATUS reads from the data phase: %s",
               cycle, new_op, old_op, pattern);
      if (current[0]) begin
        error_at($sformatf("STATUS read in the data phase of a QUERY_OP write of %0d over %0d: CFG_CURRENT 1",
                           new_op, old_op));
      end
      if (first_high < 0) begin
        error_at($sformatf("CFG_CURRENT low in %0d STATUS reads after a QUERY_OP write of %0d", STATUS_READS, new_op));
        begin_query_checks(query);
        show_query(query);
        start_list(beats_from[query], beats_to[query]);
      end else begin
        if (first_high > STATUS_LAG + 2) begin
          error_at($sformatf("CFG_CURRENT rose %0d fabric cycles after a QUERY_OP write", first_high));
        end
        for (int read = first_high; read < STATUS_READS; read++) begin
          if (!current[read]) begin
            error_at($sformatf("CFG_CURRENT fell in read %0d after rising in read %0d", read, first_high));
            break;
          end
        end
      end
      wait_query();
      check_kept_op(query, new_op, "started at the first STATUS read with CFG_CURRENT high");
    end
    check_query_count("QUERY_COUNT after the writes");
  endtask

  // QUERY_OP at the start of a query

  // query with one row, whose final beat is held before the next query starts
  localparam int HELD_QUERY = 0;

  // kinds of disturbance after the next query has started
  localparam int AFTER_WRITE = 0;
  localparam int AFTER_RESET = 1;

  // cycles to wait for a beat of the next query while a final beat is held
  localparam int EARLY_LIMIT = 3000;

  // the query of the case that merges the common lists with a given QUERY_OP
  function automatic int ops_query(logic [2:0] op);
    return 1 + int'(op);
  endfunction

  // the QUERY_OP whose rows the kept rows are, or -1
  function automatic int kept_op();
    bit same;
    for (int op = 0; op < 8; op++) begin
      same = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (kept_rows[lane] != lane_rows[ops_query(3'(op)) * LANES + lane]) begin
          same = 1'b0;
        end
      end
      if (same) begin
        return op;
      end
    end
    return -1;
  endfunction

  // report a query of the case that ran with other operations
  function automatic void check_kept_op(int query, logic [2:0] op, string what);
    int found;
    if (row_faults > 0) begin
      found = kept_op();
      if (found >= 0) begin
        error_at($sformatf("query %0d (%s): rows of QUERY_OP %0d, expected those of %0d", query, what, found, op));
      end else begin
        error_at($sformatf("query %0d (%s): %0d rows wrong or missing for QUERY_OP %0d", query, what, row_faults, op));
      end
      row_faults = 0;
    end
  endfunction

  // Write QUERY_OP from between two edges, or pulse the fabric reset, and give the time
  // at which the write completes or the reset starts.
  task automatic disturb(input int kind, input logic [2:0] value, output realtime at);
    logic [31:0] rdata;
    int response;
    if (kind == AFTER_WRITE) begin
      ahb_access(1'b1, REG_QUERY_OP, {29'h0, value}, 3'd2, 1'b1, rdata, response);
      at = $realtime;
      if (response != AHB_OKAY) begin
        error_at($sformatf("QUERY_OP write of %0d in a starting query: response %0d", value, response));
      end
    end else begin
      off_edge();
      at = $realtime;
      fabric_reset_pulse(2.5);

      // hold the master off until the register file takes transfers
      fabric_cycles(3);
    end
  endtask

  // name a disturbance for the log
  function automatic string disturbance(int kind, logic [2:0] value);
    if (kind == AFTER_WRITE) begin
      return $sformatf("write of %0d completes", value);
    end
    return "fabric reset starts";
  endfunction

  // run the held query up to its final beat, offered and held
  task automatic hold_query_end();
    #(HOLD_NS);
    hold_final = 1'b1;
    begin_query(HELD_QUERY, 1'b0);
    while (!(res_tvalid && res_tlast)) begin
      @(posedge clk_core);
    end
  endtask

  // check the query's rows and the unit's QUERY_OP, and clear the early-beat marks
  task automatic finish_start_try(int kind, int query, logic [2:0] op, string what);
    wait_query();
    check_kept_op(query, op, what);
    if (kind == AFTER_RESET) begin
      ahb_expect(REG_QUERY_OP, QUERY_OP_RESET, "QUERY_OP after a fabric reset");
    end
    early_query = -1;
    early_beats = 0;
  endtask

  // Let the next query's first beat be taken a given number of core cycles after the
  // held final beat, then write QUERY_OP or reset the fabric a given number of cycles
  // after that beat. The query must run with the operations held at its first beat.
  task automatic late_start_try(int kind, int taken, int delay, logic [2:0] old_op, logic [2:0] new_op);
    int query;
    int release_step;
    int list_step;
    int last_step;
    longint final_cycle;
    longint beat_cycle;
    realtime beat_time;
    realtime disturb_time;
    string what;
    query = ops_query(old_op);
    set_op_value(old_op);
    hold_query_end();

    // release the final beat and offer the first beat so that it is taken at the planned edge
    chained_query = query;
    early_query = query;
    early_taken = -1;
    release_step = taken < 2 ? 2 - taken : 0;
    list_step = release_step + taken - 2;
    last_step = release_step > list_step ? release_step : list_step;
    @(posedge clk_core);
    for (int step = 0; step <= last_step; step++) begin
      #(HOLD_NS);
      if (step == release_step) begin
        hold_final = 1'b0;
      end
      if (step == list_step) begin
        start_list(beats_from[query], beats_to[query]);
      end
      if (step < last_step) begin
        @(posedge clk_core);
      end
    end
    repeat (list_step + 3 - last_step) @(posedge clk_core);
    beat_time = $realtime;
    beat_cycle = cycle;

    // disturb the started query, then fill its segments
    repeat (delay) @(posedge clk_core);
    #(HOLD_NS);
    final_cycle = final_beat_cycle;
    disturb(kind, new_op, disturb_time);
    what = $sformatf("first beat at T+%0d, %s %0.1f cycles after it", early_taken - final_cycle,
                     disturbance(kind, new_op), (disturb_time - beat_time) / period_ns);
    $display("cycle %0d: query %0d %s, op %0d expected", cycle, query, what, old_op);
    if (early_taken != beat_cycle || early_taken - final_cycle != taken) begin
      error_at($sformatf("query %0d: first beat taken at T+%0d, planned T+%0d", query, early_taken - final_cycle,
                         taken));
    end
    show_query(query);
    start_fill(fills_from[query], fills_to[query]);
    finish_start_try(kind, query, old_op, what);
  endtask

  // Take the next query's first beat while the final beat is held, so that the next
  // query starts at the final beat's handshake. A write that settles before that
  // handshake gives the query the new value. A write or fabric reset after it must not.
  task automatic early_start_try(int kind, bit settle, int hold, int delay, logic [2:0] old_op, logic [2:0] new_op);
    int query;
    longint started;
    longint release_cycle;
    realtime final_time;
    realtime disturb_time;
    string what;
    query = ops_query(settle ? new_op : old_op);
    set_op_value(old_op);
    hold_query_end();

    // offer the first beat of the next query while the final beat waits
    early_query = query;
    early_taken = -1;
    start_list(beats_from[query], beats_to[query]);
    started = cycle;
    while (early_taken < 0 && cycle - started < EARLY_LIMIT) begin
      @(posedge clk_core);
    end
    if (early_taken < 0) begin
      error_at($sformatf("query %0d: first beat not taken while the final beat is held", query));
    end
    core_cycles(hold);
    if (settle) begin
      ahb_write(REG_QUERY_OP, {29'h0, new_op});
      wait_cfg_current("QUERY_OP written while the final beat is held");
    end

    // release the final beat, then disturb the query that started with it
    chained_query = query;
    @(posedge clk_core);
    #(HOLD_NS);
    hold_final = 1'b0;
    @(posedge clk_core);
    final_time = $realtime;
    release_cycle = cycle;
    if (settle) begin
      what = $sformatf("first beat at T-%0d, QUERY_OP settled before T", release_cycle - early_taken);
      $display("cycle %0d: query %0d %s, op %0d expected", cycle, query, what, new_op);
    end else begin
      repeat (delay) @(posedge clk_core);
      #(HOLD_NS);
      disturb(kind, new_op, disturb_time);
      what = $sformatf("first beat at T-%0d, %s %0.1f cycles after T", release_cycle - early_taken,
                       disturbance(kind, new_op), (disturb_time - final_time) / period_ns);
      $display("cycle %0d: query %0d %s, op %0d expected", cycle, query, what, old_op);
    end
    #(HOLD_NS);
    if (final_beat_cycle != release_cycle || early_taken >= final_beat_cycle) begin
      error_at($sformatf("query %0d: final beat at cycle %0d, planned %0d, first beat at cycle %0d", query,
                         final_beat_cycle, release_cycle, early_taken));
    end
    show_query(query);
    start_fill(fills_from[query], fills_to[query]);
    finish_start_try(kind, query, settle ? new_op : old_op, what);
  endtask

  // Choose the operations held before the next query and the value written after its
  // start. The held value is never the reset value when the fabric is reset.
  function automatic logic [2:0] held_op(int kind, int attempt);
    return 3'(kind == AFTER_WRITE ? attempt % 8 : attempt % 7);
  endfunction

  function automatic logic [2:0] written_op(logic [2:0] old_op, int attempt);
    return 3'((int'(old_op) + 1 + attempt % 6) % 8);
  endfunction

  // Sweep the first beat over the cycles after the final beat, and the write or the
  // fabric reset over the cycles after the query's start. Fabric resets start a cycle or
  // more after it, because an assertion inside the start cycle is a reset crossing,
  // which simulation cannot judge.
  task automatic run_query_start(int kind);
    logic [2:0] old_op;
    int attempt;
    int takens [$];
    int delays [$];
    int final_delays [$];
    if (kind == AFTER_WRITE) begin
      takens = '{1, 2, 3, 4, 6};
      delays = '{0, 1, 2, 3, 4, 5};
      final_delays = '{0, 1, 2, 3, 4, 5, 6, 7};
    end else begin
      takens = '{2, 3, 4};
      delays = '{3, 5, 7, 9, 11};
      final_delays = '{1, 3, 5, 7};
    end
    rows_kept = 1'b1;
    attempt = 0;

    // first beat after the final beat
    $display("%s: T is the core edge of the held final beat's handshake, offsets in core cycles", part_name);
    $display("%s: first beat after T, disturbed after the first beat", part_name);
    foreach (takens[i]) begin
      foreach (delays[j]) begin
        old_op = held_op(kind, attempt);
        late_start_try(kind, takens[i], delays[j], old_op, written_op(old_op, attempt));
        attempt++;
      end
    end

    // first beat before the final beat
    $display("%s: first beat before T, disturbed after T", part_name);
    foreach (final_delays[i]) begin
      old_op = held_op(kind, attempt);
      early_start_try(kind, 1'b0, 9 * (i % 3), final_delays[i], old_op, written_op(old_op, attempt));
      attempt++;
    end

    // new value settled while the final beat is held
    if (kind == AFTER_WRITE) begin
      $display("%s: first beat before T, QUERY_OP settled before T", part_name);
      for (int settled = 0; settled < 2; settled++) begin
        old_op = held_op(kind, attempt);
        early_start_try(kind, 1'b1, 0, 0, old_op, written_op(old_op, attempt));
        attempt++;
      end
    end
    check_query_count("QUERY_COUNT after the started queries");
  endtask

  // CORE_RESET through a fabric reset

  // wait a random time between two fabric edges, clear of both
  task automatic off_fabric_edge();
    #(0.2 + 2.1 * ($urandom_range(1000) / 1000.0));
  endtask

  // Hold the core in reset, pulse the fabric reset delay fabric edges later for
  // 1 to 4 fabric periods, and put the first transfer's address phase on the fourth
  // fabric edge after the pulse. From that transfer on the register file must see the
  // core in reset: STATUS reads CORE_RESET, and a QUERY_OP write answers ERROR.
  task automatic core_reset_fabric_try(int delay, bit write_first, logic [2:0] value);
    logic [31:0] status;
    int response;
    int periods;
    real fall_offset;
    real rise_offset;
    realtime fall_at;
    realtime rise_at;
    string first;
    string what;

    // hold the core in reset
    @(posedge clk_fabric);
    off_fabric_edge();
    rst_core_n = 1'b0;

    // Read STATUS on the fourth fabric edge, past CORE_RESET's bound, when the read ends
    // before the fabric reset.
    if (delay >= 6) begin
      fabric_cycles(3);
      #(HOLD_NS);
      ahb_access(1'b0, REG_STATUS, 32'h0, 3'd2, 1'b1, status, response);
      if (response != AHB_OKAY || !status[CORE_RESET]) begin
        error_at($sformatf("core_reset_fabric: STATUS read on the fourth fabric edge after rst_core_n fell: response %0d, STATUS %08h",
                           response, status));
      end
      fabric_cycles(delay - 5);
    end else begin
      fabric_cycles(delay);
    end

    // Pulse the fabric reset with both edges clear of the clock, 2.5 to 10 ns long.
    periods = $urandom_range(4, 1);
    fall_offset = 0.2 + 2.1 * ($urandom_range(1000) / 1000.0);
    rise_offset = 0.2 + 2.1 * ($urandom_range(1000) / 1000.0);
    if (periods == 1 && rise_offset < fall_offset) begin
      periods = 2;
    end
    if (periods == 4 && rise_offset > fall_offset) begin
      periods = 3;
    end
    #(fall_offset);
    fall_at = $realtime;
    rst_fabric_n = 1'b0;
    fabric_cycles(periods);
    #(rise_offset);
    rst_fabric_n = 1'b1;
    rise_at = $realtime;
    first = write_first ? "QUERY_OP write" : "STATUS read";
    what = $sformatf("fabric reset %0d fabric cycles into the core reset, %0.2f ns long, first transfer a %s",
                     delay, rise_at - fall_at, first);
    $display("cycle %0d: core_reset_fabric: %s", cycle, what);

    // Start the script after edge 2, so that its first address phase falls on edge 4.
    fabric_cycles(2);
    if (!write_first) begin
      ahb_add(1'b1, HTRANS_NONSEQ, 1'b0, REG_STATUS, 32'h0, 1'b1, 32'h1 << CORE_RESET);
    end
    ahb_add(1'b1, HTRANS_NONSEQ, 1'b1, REG_QUERY_OP, {29'h0, value}, 1'b0, 32'h0, 3'd2, 1'b1);
    ahb_add(1'b1, HTRANS_NONSEQ, 1'b0, REG_QUERY_OP, 32'h0, 1'b1, QUERY_OP_RESET);
    ahb_add(1'b1, HTRANS_NONSEQ, 1'b0, REG_STATUS, 32'h0, 1'b1, 32'h1 << CORE_RESET);
    ahb_run_script({"core_reset_fabric, ", what});

    // release the core, then read STATUS on the fourth fabric edge
    @(posedge clk_fabric);
    off_fabric_edge();
    rst_core_n = 1'b1;
    fabric_cycles(3);
    #(HOLD_NS);
    ahb_access(1'b0, REG_STATUS, 32'h0, 3'd2, 1'b1, status, response);
    if (response != AHB_OKAY || status[CORE_RESET]) begin
      error_at($sformatf("core_reset_fabric: STATUS read on the fourth fabric edge after rst_core_n rose: response %0d, STATUS %08h",
                         response, status));
    end
    wait_cfg_current("core_reset_fabric: after the core reset");
  endtask

  // Sweep the fabric reset over 4 to 8 fabric cycles into the core reset, each with a
  // STATUS read and a QUERY_OP write first, then run a query.
  task automatic run_core_reset_fabric();
    logic [2:0] value;
    for (int attempt = 0; attempt < 10; attempt++) begin
      // draw a value other than the reset value
      value = 3'($urandom_range(6));
      core_reset_fabric_try(4 + attempt / 2, attempt % 2 == 1, value);
    end
    run_query(query_total - 1);
    check_query_count("QUERY_COUNT after the core resets");
  endtask

  // BUSY across the end of a query

  localparam real FABRIC_NS = 2.5;

  // The held tries take the next query's first beat while the query's end waits at
  // res_. The last BUSY_IDLE_TRIES offer it after the final beat instead, BUSY_IDLE_STEP
  // core cycles later each time.
  localparam int BUSY_IDLE_TRIES = 4;
  localparam int BUSY_IDLE_STEP = 4;

  // STATUS reads after the final beat, and the bounds of each try
  localparam int BUSY_READS_AFTER = 40;
  localparam int BUSY_READS_MAX = 400;
  localparam int BUSY_WAIT_LIMIT = 5000;

  // Hold the query's row at res_, or its final beat when it has no row, with its lists
  // ended and the next query's first beat taken (idle_delay below 0) or not yet
  // offered. Then read STATUS back to back, raise res_tready and go on reading until
  // BUSY_READS_AFTER fabric cycles after the final beat. Every read from STATUS_LAG
  // fabric cycles after a query's first beat to that query's final beat must show BUSY.
  task automatic busy_try(input int query, input int idle_delay, input realtime first_at,
                          output realtime next_first_at);
    int next;
    longint started;
    longint ended_before;
    realtime address_at [$];
    bit busy [$];
    bit last;
    bit stop;
    bit must;
    int checked;
    int low;
    int first_low;
    string pattern;
    string what;
    next = query + 1;

    // offer the next query right after this one's beats, or hold it back
    started = cycle;
    while (list_index < beats_to[query] && cycle - started < BUSY_WAIT_LIMIT) begin
      @(posedge clk_core);
    end
    early_query = next;
    early_taken = -1;
    if (idle_delay < 0) begin
      start_list(beats_from[next], beats_to[next]);
    end

    // wait for the row or final beat at res_ and, in a held try, the next query's first beat
    last = row_count(query) == 0;
    while (!(res_tvalid && res_tlast == last && (idle_delay >= 0 || early_taken >= 0)) && cycle - started < BUSY_WAIT_LIMIT) begin
      @(posedge clk_core);
    end
    if (!res_tvalid || res_tlast != last || (idle_delay < 0 && early_taken < 0)) begin
      error_at($sformatf("busy_held: query %0d: end not waiting at res_ (res_tvalid %0d, res_tlast %0d) or first beat of query %0d not taken",
                         query, res_tvalid, res_tlast, next));
    end

    // Move the release by a random number of core cycles. The status handshake misses
    // a drop of BUSY shorter than its round trip at most phases, so each try ends the
    // query at another one.
    core_cycles($urandom_range(11));

    // read STATUS while the row and the final beat are taken
    ended_before = queries_ended;
    if (idle_delay < 0) begin
      chained_query = next;
    end
    fork
      begin
        // back-to-back reads
        @(posedge clk_fabric);
        #(HOLD_NS);
        ahb_hsel = 1'b1;
        ahb_htrans = HTRANS_NONSEQ;
        ahb_haddr = REG_STATUS;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        @(posedge clk_fabric);
        address_at.push_back($realtime);
        forever begin
          stop = (queries_ended != ended_before && $realtime >= final_beat_at + BUSY_READS_AFTER * FABRIC_NS)
                 || address_at.size() >= BUSY_READS_MAX;
          if (stop) begin
            #(HOLD_NS);
            ahb_hsel = 1'b0;
            ahb_htrans = HTRANS_IDLE;
          end
          @(posedge clk_fabric);
          if (!ahb_hreadyout || ahb_hresp) begin
            error_at($sformatf("busy_held: STATUS read %0d did not answer OKAY", busy.size()));
          end
          busy.push_back(ahb_hrdata[BUSY]);
          if (stop) begin
            break;
          end
          address_at.push_back($realtime);
        end
      end
      begin
        // release the result
        fabric_cycles(4);
        #(HOLD_NS);
        ready_mode = READY_HIGH;
        while (queries_ended == ended_before) begin
          @(posedge clk_core);
        end

        // hold the next query's end back, as its row or final beat can come within the reads
        ready_mode = READY_LOW;

        // offer the next query on the idle unit
        if (idle_delay >= 0) begin
          repeat (idle_delay) @(posedge clk_core);
          #(HOLD_NS);
          begin_query_checks(next);
          start_list(beats_from[next], beats_to[next]);
        end
      end
    join
    next_first_at = early_taken_at;
    what = idle_delay < 0 ? "held" : $sformatf("idle, offered %0d cycles after T", idle_delay);

    // check that the try took the planned course
    if (early_taken < 0) begin
      error_at($sformatf("busy_held: first beat of query %0d not taken during the STATUS reads", next));
    end else if ((idle_delay < 0) != (early_taken < final_beat_cycle)) begin
      error_at($sformatf("busy_held: first beat of query %0d taken %0d core cycles from T in a try planned as %s", next,
                         early_taken - final_beat_cycle, what));
    end

    // check BUSY in the reads that lie inside a query's bounds
    checked = 0;
    low = 0;
    first_low = -1;
    pattern = "";
    foreach (busy[i]) begin
      if (i > 0 && address_at[i - 1] < final_beat_at && address_at[i] >= final_beat_at) begin
        pattern = {pattern, "|"};
      end
      pattern = {pattern, busy[i] ? "1" : "0"};
      must = (address_at[i] >= first_at + STATUS_LAG * FABRIC_NS && address_at[i] + FABRIC_NS < final_beat_at)
             || (early_taken >= 0 && address_at[i] >= early_taken_at + STATUS_LAG * FABRIC_NS);
      if (must) begin
        checked++;
        if (!busy[i]) begin
          low++;
          if (first_low < 0) begin
            first_low = i;
          end
        end
      end
    end
    $display("cycle %0d: busy_held: query %0d to %0d, %s, first beat %0d cycles from T: BUSY %s (| at T), %0d of %0d reads checked",
             cycle, query, next, what, early_taken - final_beat_cycle, pattern, checked, busy.size());
    if (checked == 0) begin
      error_at($sformatf("busy_held: query %0d to %0d: no STATUS read inside BUSY's bounds", query, next));
    end else if (low > 0) begin
      error_at($sformatf("busy_held: query %0d to %0d (%s): %0d reads with BUSY low, the first with its address phase %0.2f ns from T, next first beat %0.2f ns from T",
                         query, next, what, low, address_at[first_low] - final_beat_at, early_taken_at - final_beat_at));
    end

    // fill the next query's segment
    early_query = -1;
    early_beats = 0;
    show_query(next);
    start_fill(fills_from[next], fills_to[next]);
  endtask

  // Chain the case's queries, each ending while the next one starts, then let the last
  // one end and check that BUSY falls.
  task automatic run_busy_held();
    logic [31:0] status;
    realtime first_at;
    int idle_delay;
    set_op(0);
    ready_mode = READY_LOW;
    early_query = 0;
    early_taken = -1;
    begin_query(0, 1'b0);
    while (early_taken < 0) begin
      @(posedge clk_core);
    end
    first_at = early_taken_at;
    for (int query = 0; query + 1 < query_total; query++) begin
      idle_delay = query + 1 + BUSY_IDLE_TRIES < query_total ? -1 : BUSY_IDLE_STEP * (query + 1 + BUSY_IDLE_TRIES - query_total);
      busy_try(query, idle_delay, first_at, first_at);
    end
    ready_mode = READY_HIGH;
    wait_query();
    fabric_cycles(STATUS_LAG);
    ahb_read(REG_STATUS, status);
    if (status[BUSY]) begin
      error_at($sformatf("busy_held: STATUS %08h: BUSY high %0d fabric cycles after the last final beat", status, STATUS_LAG));
    end
    check_query_count("QUERY_COUNT after the chained queries");
  endtask

  // BUSY with a first beat alone

  // A beat taken while a query ends passes to the slices this many core cycles after the
  // final beat.
  localparam int BUSY_PASS_CYCLES = 17;

  // tries, the first beat's greatest offsets before and after the final beat and the
  // list_tvalid gap after the first beat has passed, all in core cycles
  localparam int BUSY_START_TRIES = 160;
  localparam int BUSY_START_BEFORE = 48;
  localparam int BUSY_START_AFTER = 60;
  localparam int BUSY_START_GAP_MIN = 2;
  localparam int BUSY_START_GAP_MAX = 10;

  // STATUS reads after the later of the two handshakes, in fabric cycles
  localparam int BUSY_START_READS_AFTER = STATUS_LAG + 12;

  // Hold the query's final beat at res_ and offer the next query's first beat alone, so
  // that its handshake falls offset core cycles from the final beat's (T), before or
  // after it. The rest of the next query's beats follow gap cycles after the first one
  // has passed to the slices. STATUS is read back to back from before both handshakes
  // until BUSY_START_READS_AFTER fabric cycles after the later one, and every read from
  // STATUS_LAG fabric cycles after a query's first beat to that query's final beat must
  // show BUSY.
  task automatic busy_start_try(input int query, input int next, input int offset, input int gap,
                                input realtime first_at, output realtime next_first_at);
    longint started;
    longint ended_before;
    longint rest_edge;
    longint second_taken;
    realtime address_at [$];
    realtime later_at;
    bit busy [$];
    bit stop;
    bit must;
    int list_step;
    int release_step;
    int last_step;
    int checked;
    int low;
    int first_low;
    string pattern;
    string what;
    what = $sformatf("query %0d to %0d, first beat %0d cycles from T, list_tvalid low %0d cycles after it passes",
                     query, next, offset, gap);

    // wait for the final beat at res_, with every beat of the query taken
    started = cycle;
    while (!(list_index >= beats_to[query] && res_tvalid && res_tlast && !res_tready) && cycle - started < BUSY_WAIT_LIMIT) begin
      @(posedge clk_core);
    end
    if (!res_tvalid || !res_tlast || res_tready) begin
      error_at($sformatf("busy_start: %s: final beat not waiting at res_", what));
    end

    // read STATUS while the query ends and the next one starts
    early_query = next;
    early_taken = -1;
    rest_edge = -1;
    second_taken = -1;
    ended_before = queries_ended;
    chained_query = next;
    fork
      begin
        // back-to-back reads
        @(posedge clk_fabric);
        #(HOLD_NS);
        ahb_hsel = 1'b1;
        ahb_htrans = HTRANS_NONSEQ;
        ahb_haddr = REG_STATUS;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        @(posedge clk_fabric);
        address_at.push_back($realtime);
        forever begin
          later_at = final_beat_at > early_taken_at ? final_beat_at : early_taken_at;
          stop = (queries_ended != ended_before && early_taken >= 0
                  && $realtime >= later_at + BUSY_START_READS_AFTER * FABRIC_NS)
                 || address_at.size() >= BUSY_READS_MAX;
          if (stop) begin
            #(HOLD_NS);
            ahb_hsel = 1'b0;
            ahb_htrans = HTRANS_IDLE;
          end
          @(posedge clk_fabric);
          if (!ahb_hreadyout || ahb_hresp) begin
            error_at($sformatf("busy_start: STATUS read %0d did not answer OKAY", busy.size()));
          end
          busy.push_back(ahb_hrdata[BUSY]);
          if (stop) begin
            break;
          end
          address_at.push_back($realtime);
        end
      end
      begin
        // Release the final beat and offer the first beat at a random core edge. The release
        // reaches res_tready on the first edge after it and a list command offers its
        // beat from the second, so the handshakes follow on the second and third edges.
        fabric_cycles(2);
        core_cycles($urandom_range(15));
        list_step = offset > 1 ? offset - 1 : 0;
        release_step = list_step + 1 - offset;
        last_step = list_step > release_step ? list_step : release_step;
        for (int step = 0; step <= last_step; step++) begin
          #(HOLD_NS);
          if (step == release_step) begin
            ready_mode = READY_HIGH;
          end
          if (step == list_step) begin
            start_list(beats_from[next], beats_from[next] + 1);
          end
          if (step < last_step) begin
            @(posedge clk_core);
          end
        end

        // hold the next query's end back
        @(negedge clk_core);
        while (queries_ended == ended_before && cycle - started < BUSY_WAIT_LIMIT) begin
          @(negedge clk_core);
        end
        ready_mode = READY_LOW;

        // Offer the rest once the first beat has passed, from the edge gap cycles on.
        // Waits are on falling edges, where the stamps of the last handshakes are complete.
        while (early_taken < 0 && cycle - started < BUSY_WAIT_LIMIT) begin
          @(negedge clk_core);
        end
        if (early_taken >= 0) begin
          rest_edge = gap + (early_taken > final_beat_cycle + BUSY_PASS_CYCLES ? early_taken : final_beat_cycle + BUSY_PASS_CYCLES);
          while (cycle < rest_edge - 1) begin
            @(negedge clk_core);
          end
          start_list(beats_from[next] + 1, beats_to[next]);
          while (list_index < beats_from[next] + 2 && cycle - started < BUSY_WAIT_LIMIT) begin
            @(negedge clk_core);
          end
          second_taken = cycle - 1;
        end
      end
    join
    next_first_at = early_taken_at;

    // check that the try took the planned course
    if (queries_ended == ended_before || early_taken < 0) begin
      error_at($sformatf("busy_start: %s: final beat taken %0d, first beat taken %0d", what,
                         queries_ended != ended_before, early_taken >= 0));
    end else if (early_taken - final_beat_cycle != offset || second_taken != rest_edge + 1) begin
      error_at($sformatf("busy_start: %s: first beat %0d cycles from T and second beat %0d cycles after it, planned %0d and %0d",
                         what, early_taken - final_beat_cycle, second_taken - early_taken, offset, rest_edge + 1 - early_taken));
    end

    // check BUSY in the reads that lie inside a query's bounds
    checked = 0;
    low = 0;
    first_low = -1;
    pattern = "";
    foreach (busy[i]) begin
      if (i > 0 && address_at[i - 1] < final_beat_at && address_at[i] >= final_beat_at) begin
        pattern = {pattern, "|"};
      end
      pattern = {pattern, busy[i] ? "1" : "0"};
      must = (address_at[i] >= first_at + STATUS_LAG * FABRIC_NS && address_at[i] + FABRIC_NS < final_beat_at)
             || (early_taken >= 0 && address_at[i] >= early_taken_at + STATUS_LAG * FABRIC_NS);
      if (must) begin
        checked++;
        if (!busy[i]) begin
          low++;
          if (first_low < 0) begin
            first_low = i;
          end
        end
      end
    end
    $display("cycle %0d: busy_start: %s: BUSY %s (| at T), %0d of %0d reads checked", cycle, what, pattern, checked,
             busy.size());
    if (checked == 0) begin
      error_at($sformatf("busy_start: %s: no STATUS read inside BUSY's bounds", what));
    end else if (low > 0) begin
      error_at($sformatf("busy_start: %s: %0d reads with BUSY low, the first with its address phase %0.2f ns from T, first beat %0.2f ns from T",
                         what, low, address_at[first_low] - final_beat_at, early_taken_at - final_beat_at));
    end
    early_query = -1;
    early_beats = 0;
    show_query(next);
  endtask

  // Chain the case's queries that have no row, no segment and two beats or more, with
  // the operations of the first of them, and end the last one.
  task automatic run_busy_start();
    int queries [$];
    int offset;
    int gap;
    realtime first_at;

    // choose the queries without rows or segments
    for (int index = 0; index < query_total; index++) begin
      if (row_count(index) == 0 && fills_to[index] == fills_from[index] && beats_to[index] - beats_from[index] >= 2
          && (queries.size() == 0 || op_mem[index] == op_mem[queries[0]])) begin
        queries.push_back(index);
      end
    end
    if (queries.size() < 2) begin
      error_at($sformatf("busy_start: %0d queries of the case have two beats and neither rows nor segments, 2 needed",
                         queries.size()));
      return;
    end
    $display("busy_start: %0d tries over %0d queries, first beat -%0d to %0d cycles from T, list_tvalid low %0d to %0d cycles after it passes",
             BUSY_START_TRIES, queries.size(), BUSY_START_BEFORE, BUSY_START_AFTER, BUSY_START_GAP_MIN,
             BUSY_START_GAP_MAX);

    // start the first query with its end held back
    set_op(queries[0]);
    ready_mode = READY_LOW;
    early_query = queries[0];
    early_taken = -1;
    begin_query(queries[0], 1'b0);
    while (early_taken < 0) begin
      @(posedge clk_core);
    end
    first_at = early_taken_at;

    // chain the tries
    for (int attempt = 0; attempt < BUSY_START_TRIES; attempt++) begin
      // Take the first beat while the final beat waits in three tries of four. The beat
      // then passes to the slices BUSY_PASS_CYCLES after T, and the reads that follow the
      // pass must show BUSY only when the beat came well before T. The fourth try takes
      // it on the draining or idle unit.
      if (attempt % 4 != 3) begin
        offset = -int'($urandom_range(BUSY_START_BEFORE, 1));
      end else begin
        offset = int'($urandom_range(BUSY_START_AFTER));
      end
      gap = int'($urandom_range(BUSY_START_GAP_MAX, BUSY_START_GAP_MIN));
      busy_start_try(queries[attempt % queries.size()], queries[(attempt + 1) % queries.size()], offset, gap,
                     first_at, first_at);
    end
    ready_mode = READY_HIGH;
    wait_query();
    check_query_count("QUERY_COUNT after the chained queries");
  endtask

  // figures
  task automatic print_figures();
    if (test_name == "workload" || test_name == "random_banks" || test_name == "stalls") begin
      if (window_cycles < 100) begin
        error_at($sformatf("throughput window of %0d cycles is too short to measure", window_cycles));
      end else begin
        $display("window: %0d cycles, %0d positions in, %0d rows out", window_cycles, window_positions, window_rows);
        if (test_name == "workload") begin
          $display("FIGURE input_positions_per_kcycle %0d", window_positions * 1000 / window_cycles);
          $display("FIGURE gathered_rows_per_kcycle %0d", window_rows * 1000 / window_cycles);
        end else if (test_name == "random_banks") begin
          $display("FIGURE random_banks_rows_per_kcycle %0d", window_rows * 1000 / window_cycles);
        end else begin
          $display("FIGURE stalls_ready_rows_per_kcycle %0d", window_rows * 1000 / window_cycles);
        end
      end
    end
    if (test_name == "latency") begin
      for (int slice = 0; slice < LANES; slice++) begin
        $display("latency slice %0d, banks 0-7: %3d %3d %3d %3d %3d %3d %3d %3d", slice,
                 latency_worst[slice][0], latency_worst[slice][1], latency_worst[slice][2], latency_worst[slice][3],
                 latency_worst[slice][4], latency_worst[slice][5], latency_worst[slice][6], latency_worst[slice][7]);
        for (int bank = 0; bank < LANES; bank++) begin
          if (latency_count[slice][bank] == 0) begin
            error_at($sformatf("latency: no row measured for slice %0d bank %0d", slice, bank));
          end else if (latency_worst[slice][bank] > LATENCY_BOUND) begin
            error_at($sformatf("latency: slice %0d bank %0d took %0d cycles, bound %0d",
                               slice, bank, latency_worst[slice][bank], LATENCY_BOUND));
          end
          if (latency_worst[slice][bank] > latency_max) begin
            latency_max = latency_worst[slice][bank];
          end
        end
      end
      $display("latency by beat position 0-7: %3d %3d %3d %3d %3d %3d %3d %3d, bound %0d + i",
               latency_slot_worst[0], latency_slot_worst[1], latency_slot_worst[2], latency_slot_worst[3],
               latency_slot_worst[4], latency_slot_worst[5], latency_slot_worst[6], latency_slot_worst[7],
               latency_base);
      for (int slot = 0; slot < LANES; slot++) begin
        if (latency_slot_worst[slot] == 0) begin
          error_at($sformatf("latency: no row measured at beat position %0d", slot));
        end
      end
      if (latency_over > 0) begin
        error_at($sformatf("latency: %0d rows over their bound of %0d + i; first %s",
                           latency_over, latency_base, latency_first_over));
      end
      $display("FIGURE idle_latency_max_cycles %0d", latency_max);
    end
  endtask

  // tests by name

  // case folder of a test, empty for an unknown one
  function automatic string cases_of(string name);
    case (name)
      "workload", "random_banks", "mix", "edges", "pages", "stalls", "latency", "ahb", "review", "final_hold",
      "busy_held":
        return {"tests/cases/", name};
      "busy_start": return "tests/cases/busy_held";
      "final_empty": return "tests/cases/final_hold";
      "reset_core", "reset_fabric", "reset_both", "core_reset_fabric": return "tests/cases/reset";
      "query_count": return "tests/cases/query_count";
      "cfg_current", "query_start", "query_start_reset": return "tests/cases/query_ops";
      default: return "";
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "ahb": run_ahb();
      "reset_core": run_reset_core();
      "reset_fabric": run_reset_fabric();
      "reset_both": run_reset_both();
      "final_hold": run_final_hold();
      "final_empty": hold_final_beat(2);
      "query_count": run_query_count();
      "cfg_current": run_cfg_current();
      "query_start": run_query_start(AFTER_WRITE);
      "query_start_reset": run_query_start(AFTER_RESET);
      "core_reset_fabric": run_core_reset_fabric();
      "busy_held": run_busy_held();
      "busy_start": run_busy_start();
      default: run_all();
    endcase
  endtask

  // tests carried after a run's own sequence

  // report the errors of the part that has ended
  function automatic void end_part();
    $display("cycle %0d: %s ended with %0d errors", cycle, part_name, part_errors);
    if (part_results != "") begin
      part_results = {part_results, ", "};
    end
    part_results = {part_results, $sformatf("%s %0d", part_name, part_errors)};
  endfunction

  // End a part of the run, stop the streams and return the stream and checker settings
  // to their defaults, so that the next test starts as in a run of its own.
  task automatic stop_part();
    clear_kept_rows();
    end_part();
    part_errors = 0;
    abort_query();
    core_cycles(2);
    ready_mode = READY_HIGH;
    ready_low_left = 0;
    hold_final = 1'b0;
    list_gap_percent = 0;
    fill_gap_percent = 0;
    list_idle_gap = 0;
    window_measure = 1'b0;
    window_by_lanes = 1'b0;
    window_on = 1'b0;
    window_start = -1;
    rows_kept = 1'b0;
    early_query = -1;
    early_beats = 0;
    chained_query = -1;
    fill_at_final = 1'b0;
    fill_bad_last = -1;
    positions_in = 0;
    rows_out = 0;
    first_beat_cycle = -1;
    current_query = -1;
  endtask

  // main sequence
  initial begin
    int period_ps;
    string parts [$];

    // read the run settings
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("latency_base=%d", latency_base));
    period_ps = int'(period_ns * 1000.0);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    foreach (latency_worst[slice, bank]) begin
      latency_worst[slice][bank] = 0;
      latency_count[slice][bank] = 0;
    end
    foreach (latency_slot_worst[slot]) begin
      latency_slot_worst[slot] = 0;
    end

    // Choose the run's own test and the tests that it carries after it. Each test loads
    // its own cases and starts from a reset of both domains, with the random draws of a
    // run of its own with the same seed.
    parts.push_back(test_name);
    case (test_name)
      "stalls": begin
        parts.push_back("query_count");
        parts.push_back("busy_held");
        parts.push_back("busy_start");
      end
      "ahb": begin
        parts.push_back("cfg_current");
        parts.push_back("query_start");
      end
      "reset_fabric": begin
        parts.push_back("query_start_reset");
        parts.push_back("core_reset_fabric");
      end
      default: ;
    endcase
    $display("run %s, seed %0d, clk_core %0d ps, clk_fabric 2500 ps", test_name, seed, period_ps);

    // Every test is called from this loop alone, because Verilator inlines a task at each
    // call and each further copy of the tests slows the C++ build by minutes.
    foreach (parts[index]) begin
      if (index > 0) begin
        stop_part();
        $display("cycle %0d: run %s continues with %s", cycle, test_name, parts[index]);
      end
      part_name = parts[index];

      // choose the case directory
      case_dir = cases_of(part_name);
      if (case_dir == "") begin
        $display("ERROR: unknown test %s", part_name);
        stop_run("unknown test");
      end
      if (index == 0) begin
        void'($value$plusargs("cases=%s", case_dir));
      end
      void'($urandom(seed));
      load_cases();

      // stream behaviour by test
      if (part_name == "mix") begin
        list_gap_percent = 20;
        fill_gap_percent = 10;
        ready_mode = READY_RANDOM;
      end
      if (part_name == "pages") begin
        list_gap_percent = 5;
      end
      if (part_name == "latency") begin
        list_idle_gap = 30;
      end
      if (part_name == "workload" || part_name == "random_banks") begin
        window_measure = 1'b1;
      end
      if (part_name == "random_banks") begin
        window_by_lanes = 1'b1;
      end

      power_on_reset();
      $display("cycle %0d: resets released", cycle);
      run_test(part_name);
      if (index == 0) begin
        print_figures();
      end
    end

    // finish
    end_part();
    $display("FIGURE cycles %0d", cycle);
    completed = 1'b1;
    $finish;
  end

endmodule
