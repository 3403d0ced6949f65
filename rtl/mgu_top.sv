// Merge-and-gather unit top

module mgu_top
  import mgu_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,

  // list input
  input  logic [255:0] list_tdata,
  input  logic [31:0]  list_tkeep,
  input  logic [4:0]   list_tdest,
  input  logic         list_tlast,
  input  logic         list_tvalid,
  output logic         list_tready,

  // page fill
  input  logic [255:0] fill_tdata,
  input  logic [19:0]  fill_tuser,
  input  logic         fill_tlast,
  input  logic         fill_tvalid,
  output logic         fill_tready,

  // result
  output logic [767:0] res_tdata,
  output logic [95:0]  res_tkeep,
  output logic         res_tlast,
  output logic         res_tvalid,
  input  logic         res_tready,

  // register file
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [9:0]   scan_out
);

  // core resets
  logic [SLICES-1:0]              column_rst_n;
  logic [SLICES-1:0]              request_rst_n;
  logic [SLICES-1:0]              response_rst_n;
  logic                           center_rst_n;
  logic                           list_rst_n;
  logic                           query_rst_n;

  // fabric resets and the link between the domains
  logic                           fabric_rst_n;
  logic                           core_seen_n;
  logic                           core_in_reset;
  logic                           fabric_link_async_n;
  logic                           core_link_async_n;
  logic                           fabric_link_rst_n;
  logic                           core_link_rst_n;

  // list distribution
  logic                           list_ready_held;
  logic                           lin_valid;
  logic [2:0]                     lin_slice;
  logic [1:0]                     lin_list;
  logic [3:0]                     lin_count;
  logic                           lin_last;
  logic [255:0]                   lin_data;
  logic [SLICES-1:0][3:0]         lcr_word;
  logic                           port_taken;
  logic                           beat_held;
  logic                           beat_taken;
  logic                           lists_ended;
  logic                           ended_clear;

  // crossbars
  logic [SLICES-1:0]              req_valid;
  logic [SLICES-1:0][2:0]         req_bank;
  logic [SLICES-1:0][9:0]         req_addr;
  logic [SLICES-1:0][5:0]         req_tag;
  logic [SLICES-1:0][7:0]         req_credit;
  logic [SLICES-1:0]              bank_valid;
  logic [SLICES-1:0][2:0]         bank_src;
  logic [SLICES-1:0][9:0]         bank_addr;
  logic [SLICES-1:0][5:0]         bank_tag;
  logic [SLICES-1:0]              rsp_valid;
  logic [SLICES-1:0][2:0]         rsp_dest;
  logic [SLICES-1:0][5:0]         rsp_tag;
  logic [SLICES-1:0][63:0]        rsp_data;
  logic [SLICES-1:0][7:0]         rsp_credit;
  logic [SLICES-1:0]              rsp_seen;
  logic [SLICES-1:0][2:0]         rsp_seen_dest;
  logic [SLICES-1:0]              ret_valid;
  logic [SLICES-1:0][5:0]         ret_tag;
  logic [SLICES-1:0][63:0]        ret_data;

  // page fill
  logic                           fill_ready_held;
  logic [SLICES-1:0]              bank_fill_valid;
  logic [ADDR_W-1:0]              bank_fill_addr;
  logic [SLICES-1:0][63:0]        bank_fill_data;
  logic                           fill_start;
  logic                           fill_start_half;
  logic                           fill_done;
  logic [SEG_W-1:0]               fill_done_seg;
  logic                           fill_error;
  logic [1:0]                     half_free;
  logic [1:0]                     half_valid;
  logic [1:0][SEG_W-1:0]          half_seg;

  // result lanes
  logic [SLICES-1:0]              lane_valid;
  logic [SLICES-1:0][31:0]        lane_pos;
  logic [SLICES-1:0][63:0]        lane_data;
  logic [SLICES-1:0]              lane_credit;
  logic                           res_valid_held;
  logic                           final_request;
  logic                           final_taken;
  logic                           lanes_idle;

  // slice status
  logic [SLICES-1:0]              sts_done_raw;
  logic [SLICES-1:0][SEG_W-1:0]   sts_low_seg_raw;
  logic [SLICES-1:0][1:0]         sts_half_idle_raw;
  logic [SLICES-1:0][22:0]        status_first;
  logic [SLICES-1:0][22:0]        status_second;
  logic [SLICES-1:0]              sts_done;
  logic [SLICES-1:0][SEG_W-1:0]   sts_low_seg;
  logic [SLICES-1:0][1:0]         sts_half_idle;
  logic [SLICES/2-1:0]            pair_done;
  logic                           slices_done;

  // query control
  logic [2:0]                     cfg_op;
  logic                           cfg_restart;
  logic                           query_end;
  logic                           query_busy;
  logic [15:0]                    query_count;
  logic [2:0]                     op_copy;

  // register file
  logic [2:0]                     query_op;
  logic                           config_send;
  logic                           config_busy;
  logic [2:0]                     status_op;
  logic                           status_busy;
  logic                           status_fill_error;
  logic [15:0]                    status_query_count;
  logic                           ahb_hreadyout_held;
  logic                           ahb_hresp_held;
  logic [1:0]                     ahb_response_gated;

  // broadcast copies beside the slices
  logic [SLICES/2-1:0]            pair_lin_valid;
  logic [SLICES/2-1:0][265:0]     pair_lin_beat;
  logic [SLICES/2-1:0][5:0]       pair_config;
  logic [SLICES/2-1:0][2*SEG_W-1:0] pair_half_seg;
  logic [SLICES/2-1:0]            pair_rst_n;
  logic [SLICES-1:0]              slice_lin_valid;
  logic [SLICES-1:0][2:0]         slice_lin_slice;
  logic [SLICES-1:0][1:0]         slice_lin_list;
  logic [SLICES-1:0][3:0]         slice_lin_count;
  logic [SLICES-1:0]              slice_lin_last;
  logic [SLICES-1:0][255:0]       slice_lin_data;
  logic [SLICES-1:0][2:0]         slice_cfg_op;
  logic [SLICES-1:0][1:0]         slice_half_valid;
  logic [SLICES-1:0][2*SEG_W-1:0] slice_half_seg;
  logic [SLICES-1:0]              slice_restart;
  logic [SLICES-1:0]              slice_fill_valid;
  logic [SLICES-1:0][ADDR_W-1:0]  slice_fill_addr;
  logic [SLICES-1:0][63:0]        slice_fill_data;

  // scan chains through the slices
  logic [SLICES:0][7:0]           scan_link;

  // core reset tree
  mgu_top_reset u_core_reset (
    .clk            (clk_core),
    .rst_in_n       (rst_core_n),
    .test_mode      (test_mode),
    .column_rst_n   (column_rst_n),
    .request_rst_n  (request_rst_n),
    .response_rst_n (response_rst_n),
    .center_rst_n   (center_rst_n),
    .list_rst_n     (list_rst_n),
    .query_rst_n    (query_rst_n)
  );

  // fabric reset for the register file
  mgu_reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_n)
  );

  // The register file reads the core reset as data. The reset synchronizer
  // asserts at once with rst_core_n alone, and one register on clk_fabric,
  // which no reset clears, samples its output, so that every register of
  // the register file sees one value, also right after a fabric reset.
  mgu_reset_sync u_core_seen (
    .clk       (clk_fabric),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_seen_n)
  );

  always_ff @(posedge clk_fabric) begin
    core_in_reset <= !core_seen_n;
  end

  // The fabric end of the link is held by either reset. The core end is
  // also held until the fabric end has been released, so both ends are in
  // reset together at some point whichever reset fired.
  mgu_reset_sync u_fabric_link_reset (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n & rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_link_async_n)
  );

  mgu_reset_sync u_core_link_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n & fabric_link_async_n),
    .test_mode (test_mode),
    .rst_out_n (core_link_async_n)
  );

  // Sample each link reset once in its own domain before it resets the
  // link, whose words (op_copy and the status fields) would otherwise take
  // an assertion that falls within the cycle bit by bit.
  always_ff @(posedge clk_fabric) begin
    fabric_link_rst_n <= fabric_link_async_n;
  end

  always_ff @(posedge clk_core) begin
    core_link_rst_n <= core_link_async_n;
  end

  // list distributor
  mgu_list_dist u_list_dist (
    .clk         (clk_core),
    .rst_n       (list_rst_n),
    .list_tdata  (list_tdata),
    .list_tkeep  (list_tkeep),
    .list_tdest  (list_tdest),
    .list_tlast  (list_tlast),
    .list_tvalid (list_tvalid),
    .list_tready (list_ready_held),
    .lin_valid   (lin_valid),
    .lin_slice   (lin_slice),
    .lin_list    (lin_list),
    .lin_count   (lin_count),
    .lin_last    (lin_last),
    .lin_data    (lin_data),
    .lcr_word    (lcr_word),
    .ended_clear (ended_clear),
    .port_taken  (port_taken),
    .beat_held   (beat_held),
    .beat_taken  (beat_taken),
    .lists_ended (lists_ended)
  );

  mgu_reset_gate u_list_gate (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .gate_in   (list_ready_held),
    .gate_out  (list_tready)
  );

  // request crossbar
  mgu_req_xbar u_req_xbar (
    .clk           (clk_core),
    .rst_n         (column_rst_n),
    .alloc_rst_n   (request_rst_n),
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

  // response crossbar
  mgu_rsp_xbar u_rsp_xbar (
    .clk           (clk_core),
    .rst_n         (column_rst_n),
    .alloc_rst_n   (response_rst_n),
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

  // page fill
  mgu_fill_dist u_fill_dist (
    .clk             (clk_core),
    .rst_n           (center_rst_n),
    .fill_tdata      (fill_tdata),
    .fill_tuser      (fill_tuser),
    .fill_tlast      (fill_tlast),
    .fill_tvalid     (fill_tvalid),
    .fill_tready     (fill_ready_held),
    .half_free       (half_free),
    .fill_start      (fill_start),
    .fill_start_half (fill_start_half),
    .fill_done       (fill_done),
    .fill_done_seg   (fill_done_seg),
    .fill_error      (fill_error),
    .bank_fill_valid (bank_fill_valid),
    .bank_fill_addr  (bank_fill_addr),
    .bank_fill_data  (bank_fill_data)
  );

  mgu_reset_gate u_fill_gate (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .gate_in   (fill_ready_held),
    .gate_out  (fill_tready)
  );

  // page ownership
  mgu_page_owner u_page_owner (
    .clk             (clk_core),
    .rst_n           (query_rst_n),
    .fill_start      (fill_start),
    .fill_start_half (fill_start_half),
    .fill_done       (fill_done),
    .fill_done_seg   (fill_done_seg),
    .half_free       (half_free),
    .query_end       (query_end),
    .sts_low_seg     (sts_low_seg),
    .sts_done        (sts_done),
    .sts_half_idle   (sts_half_idle),
    .half_valid      (half_valid),
    .half_seg        (half_seg)
  );

  // Slice status takes two stages, one more than the lane path, so a done
  // flag is never seen before the slice's last row is in its lane buffer.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_status
    mgu_top_flag_stage #(
      .WIDTH (23)
    ) u_first (
      .clk      (clk_core),
      .rst_n    (column_rst_n[slice]),
      .flag_in  ({sts_done_raw[slice], sts_half_idle_raw[slice], sts_low_seg_raw[slice]}),
      .flag_out (status_first[slice])
    );

    mgu_top_flag_stage #(
      .WIDTH (23)
    ) u_second (
      .clk      (clk_core),
      .rst_n    (query_rst_n),
      .flag_in  (status_first[slice]),
      .flag_out (status_second[slice])
    );

    assign sts_done[slice] = status_second[slice][22];
    assign sts_half_idle[slice] = status_second[slice][21:20];
    assign sts_low_seg[slice] = status_second[slice][19:0];
  end

  // Combine the done flags by pairs of slices in the first stage and over
  // the pairs in the second. The query end then sees one registered term in
  // step with the page owner's copies, and no AND spans the strip.
  for (genvar pair = 0; pair < SLICES / 2; pair++) begin : g_pair_done
    mgu_top_flag_stage #(
      .WIDTH (1)
    ) u_pair_done (
      .clk      (clk_core),
      .rst_n    (column_rst_n[2*pair]),
      .flag_in  (sts_done_raw[2*pair] && sts_done_raw[2*pair+1]),
      .flag_out (pair_done[pair])
    );
  end

  mgu_top_flag_stage #(
    .WIDTH (1)
  ) u_slices_done (
    .clk      (clk_core),
    .rst_n    (query_rst_n),
    .flag_in  (&pair_done),
    .flag_out (slices_done)
  );

  // query sequence
  mgu_top_query u_query (
    .clk           (clk_core),
    .rst_n         (query_rst_n),
    .port_taken    (port_taken),
    .beat_held     (beat_held),
    .beat_taken    (beat_taken),
    .lists_ended   (lists_ended),
    .slices_done   (slices_done),
    .lanes_idle    (lanes_idle),
    .final_taken   (final_taken),
    .op_copy       (op_copy),
    .cfg_op        (cfg_op),
    .restart       (cfg_restart),
    .query_end     (query_end),
    .final_request (final_request),
    .ended_clear   (ended_clear),
    .busy          (query_busy),
    .query_count   (query_count)
  );

  // result assembly
  mgu_result u_result (
    .clk           (clk_core),
    .rst_n         (center_rst_n),
    .lane_valid    (lane_valid),
    .lane_pos      (lane_pos),
    .lane_data     (lane_data),
    .lane_credit   (lane_credit),
    .res_tdata     (res_tdata),
    .res_tkeep     (res_tkeep),
    .res_tlast     (res_tlast),
    .res_tvalid    (res_valid_held),
    .res_tready    (res_tready),
    .final_request (final_request),
    .final_taken   (final_taken),
    .lanes_idle    (lanes_idle)
  );

  mgu_reset_gate u_result_gate (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .gate_in   (res_valid_held),
    .gate_out  (res_tvalid)
  );

  // register file
  mgu_ahb_regs u_ahb_regs (
    .clk                (clk_fabric),
    .rst_n              (fabric_rst_n),
    .link_rst_n         (fabric_link_rst_n),
    .core_in_reset      (core_in_reset),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout_held),
    .ahb_hresp          (ahb_hresp_held),
    .query_op           (query_op),
    .config_send        (config_send),
    .config_busy        (config_busy),
    .status_op          (status_op),
    .status_busy        (status_busy),
    .status_fill_error  (status_fill_error),
    .status_query_count (status_query_count)
  );

  // AHB response reads OKAY and ready during a fabric reset
  mgu_reset_gate #(
    .WIDTH (2)
  ) u_ahb_gate (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .test_mode (test_mode),
    .gate_in   ({ahb_hresp_held, !ahb_hreadyout_held}),
    .gate_out  (ahb_response_gated)
  );

  assign ahb_hresp = ahb_response_gated[1];
  assign ahb_hreadyout = !ahb_response_gated[0];

  // configuration to the core
  mgu_cfg_handshake #(
    .WIDTH       (3),
    .RESET_VALUE (3'b111)
  ) u_config_link (
    .source_clk   (clk_fabric),
    .source_rst_n (fabric_link_rst_n),
    .source_send  (config_send),
    .source_data  (query_op),
    .source_busy  (config_busy),
    .dest_clk     (clk_core),
    .dest_rst_n   (core_link_rst_n),
    .dest_data    (op_copy)
  );

  // status to the register file
  mgu_cfg_handshake #(
    .WIDTH       (21),
    .RESET_VALUE (21'h7)
  ) u_status_link (
    .source_clk   (clk_core),
    .source_rst_n (core_link_rst_n),
    .source_send  (1'b1),
    .source_data  ({query_count, fill_error, query_busy, op_copy}),
    // verilator lint_off PINCONNECTEMPTY
    .source_busy  (),
    // verilator lint_on PINCONNECTEMPTY
    .dest_clk     (clk_fabric),
    .dest_rst_n   (fabric_link_rst_n),
    .dest_data    ({status_query_count, status_fill_error, status_busy, status_op})
  );

  // Every broadcast to the slices passes a register at its source and then
  // a copy beside each pair of slices, so no stage crosses more than about
  // half the strip. Both stages delay the list beats, the restart and the
  // half state alike, so their order at the slices is unchanged.
  for (genvar pair = 0; pair < SLICES/2; pair++) begin : g_pair_reset
    assign pair_rst_n[pair] = column_rst_n[2*pair];
  end

  // list beats
  mgu_top_broadcast #(
    .BRANCHES      (SLICES/2),
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (266)
  ) u_lin_tree (
    .clk          (clk_core),
    .root_rst_n   (center_rst_n),
    .branch_rst_n (pair_rst_n),
    .control_in   (lin_valid),
    .data_in      ({lin_slice, lin_list, lin_count, lin_last, lin_data}),
    .control_out  (pair_lin_valid),
    .data_out     (pair_lin_beat)
  );

  // query and half state
  mgu_top_broadcast #(
    .BRANCHES      (SLICES/2),
    .CONTROL_WIDTH (6),
    .DATA_WIDTH    (2*SEG_W),
    .CONTROL_RESET (6'b111000)
  ) u_config_tree (
    .clk          (clk_core),
    .root_rst_n   (center_rst_n),
    .branch_rst_n (pair_rst_n),
    .control_in   ({cfg_op, half_valid, cfg_restart}),
    .data_in      (half_seg),
    .control_out  (pair_config),
    .data_out     (pair_half_seg)
  );

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_inputs
    assign slice_lin_valid[slice] = pair_lin_valid[slice/2];
    assign {slice_lin_slice[slice], slice_lin_list[slice], slice_lin_count[slice], slice_lin_last[slice], slice_lin_data[slice]} = pair_lin_beat[slice/2];
    assign {slice_cfg_op[slice], slice_half_valid[slice], slice_restart[slice]} = pair_config[slice/2];
    assign slice_half_seg[slice] = pair_half_seg[slice/2];

    // fill words, one tree per slice
    mgu_top_broadcast #(
      .BRANCHES      (1),
      .CONTROL_WIDTH (1),
      .DATA_WIDTH    (ADDR_W + 64)
    ) u_fill_tree (
      .clk          (clk_core),
      .root_rst_n   (center_rst_n),
      .branch_rst_n (column_rst_n[slice]),
      .control_in   (bank_fill_valid[slice]),
      .data_in      ({bank_fill_addr, bank_fill_data[slice]}),
      .control_out  (slice_fill_valid[slice]),
      .data_out     ({slice_fill_addr[slice], slice_fill_data[slice]})
    );
  end

  // slices
  assign scan_link[0] = scan_in[7:0];

  mgu_slice u_slice_0 (
    .clk_core      (clk_core),
    .rst_core_n    (column_rst_n[0]),
    .slice_id      (3'd0),
    .lin_valid     (slice_lin_valid[0]),
    .lin_slice     (slice_lin_slice[0]),
    .lin_list      (slice_lin_list[0]),
    .lin_count     (slice_lin_count[0]),
    .lin_last      (slice_lin_last[0]),
    .lin_data      (slice_lin_data[0]),
    .lcr_word      (lcr_word[0]),
    .req_valid     (req_valid[0]),
    .req_bank      (req_bank[0]),
    .req_addr      (req_addr[0]),
    .req_tag       (req_tag[0]),
    .req_credit    (req_credit[0]),
    .bank_valid    (bank_valid[0]),
    .bank_src      (bank_src[0]),
    .bank_addr     (bank_addr[0]),
    .bank_tag      (bank_tag[0]),
    .rsp_valid     (rsp_valid[0]),
    .rsp_dest      (rsp_dest[0]),
    .rsp_tag       (rsp_tag[0]),
    .rsp_data      (rsp_data[0]),
    .rsp_credit    (rsp_credit[0]),
    .ret_valid     (ret_valid[0]),
    .ret_tag       (ret_tag[0]),
    .ret_data      (ret_data[0]),
    .fill_valid    (slice_fill_valid[0]),
    .fill_addr     (slice_fill_addr[0]),
    .fill_data     (slice_fill_data[0]),
    .lane_valid    (lane_valid[0]),
    .lane_pos      (lane_pos[0]),
    .lane_data     (lane_data[0]),
    .lane_credit   (lane_credit[0]),
    .cfg_op        (slice_cfg_op[0]),
    .cfg_half_valid (slice_half_valid[0]),
    .cfg_half_seg  (slice_half_seg[0]),
    .cfg_restart   (slice_restart[0]),
    .sts_low_seg   (sts_low_seg_raw[0]),
    .sts_done      (sts_done_raw[0]),
    .sts_half_idle (sts_half_idle_raw[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[0]),
    .scan_out      (scan_link[1])
  );

  mgu_slice u_slice_1 (
    .clk_core      (clk_core),
    .rst_core_n    (column_rst_n[1]),
    .slice_id      (3'd1),
    .lin_valid     (slice_lin_valid[1]),
    .lin_slice     (slice_lin_slice[1]),
    .lin_list      (slice_lin_list[1]),
    .lin_count     (slice_lin_count[1]),
    .lin_last      (slice_lin_last[1]),
    .lin_data      (slice_lin_data[1]),
    .lcr_word      (lcr_word[1]),
    .req_valid     (req_valid[1]),
    .req_bank      (req_bank[1]),
    .req_addr      (req_addr[1]),
    .req_tag       (req_tag[1]),
    .req_credit    (req_credit[1]),
    .bank_valid    (bank_valid[1]),
    .bank_src      (bank_src[1]),
    .bank_addr     (bank_addr[1]),
    .bank_tag      (bank_tag[1]),
    .rsp_valid     (rsp_valid[1]),
    .rsp_dest      (rsp_dest[1]),
    .rsp_tag       (rsp_tag[1]),
    .rsp_data      (rsp_data[1]),
    .rsp_credit    (rsp_credit[1]),
    .ret_valid     (ret_valid[1]),
    .ret_tag       (ret_tag[1]),
    .ret_data      (ret_data[1]),
    .fill_valid    (slice_fill_valid[1]),
    .fill_addr     (slice_fill_addr[1]),
    .fill_data     (slice_fill_data[1]),
    .lane_valid    (lane_valid[1]),
    .lane_pos      (lane_pos[1]),
    .lane_data     (lane_data[1]),
    .lane_credit   (lane_credit[1]),
    .cfg_op        (slice_cfg_op[1]),
    .cfg_half_valid (slice_half_valid[1]),
    .cfg_half_seg  (slice_half_seg[1]),
    .cfg_restart   (slice_restart[1]),
    .sts_low_seg   (sts_low_seg_raw[1]),
    .sts_done      (sts_done_raw[1]),
    .sts_half_idle (sts_half_idle_raw[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[1]),
    .scan_out      (scan_link[2])
  );

  mgu_slice u_slice_2 (
    .clk_core      (clk_core),
    .rst_core_n    (column_rst_n[2]),
    .slice_id      (3'd2),
    .lin_valid     (slice_lin_valid[2]),
    .lin_slice     (slice_lin_slice[2]),
    .lin_list      (slice_lin_list[2]),
    .lin_count     (slice_lin_count[2]),
    .lin_last      (slice_lin_last[2]),
    .lin_data      (slice_lin_data[2]),
    .lcr_word      (lcr_word[2]),
    .req_valid     (req_valid[2]),
    .req_bank      (req_bank[2]),
    .req_addr      (req_addr[2]),
    .req_tag       (req_tag[2]),
    .req_credit    (req_credit[2]),
    .bank_valid    (bank_valid[2]),
    .bank_src      (bank_src[2]),
    .bank_addr     (bank_addr[2]),
    .bank_tag      (bank_tag[2]),
    .rsp_valid     (rsp_valid[2]),
    .rsp_dest      (rsp_dest[2]),
    .rsp_tag       (rsp_tag[2]),
    .rsp_data      (rsp_data[2]),
    .rsp_credit    (rsp_credit[2]),
    .ret_valid     (ret_valid[2]),
    .ret_tag       (ret_tag[2]),
    .ret_data      (ret_data[2]),
    .fill_valid    (slice_fill_valid[2]),
    .fill_addr     (slice_fill_addr[2]),
    .fill_data     (slice_fill_data[2]),
    .lane_valid    (lane_valid[2]),
    .lane_pos      (lane_pos[2]),
    .lane_data     (lane_data[2]),
    .lane_credit   (lane_credit[2]),
    .cfg_op        (slice_cfg_op[2]),
    .cfg_half_valid (slice_half_valid[2]),
    .cfg_half_seg  (slice_half_seg[2]),
    .cfg_restart   (slice_restart[2]),
    .sts_low_seg   (sts_low_seg_raw[2]),
    .sts_done      (sts_done_raw[2]),
    .sts_half_idle (sts_half_idle_raw[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[2]),
    .scan_out      (scan_link[3])
  );

  mgu_slice u_slice_3 (
    .clk_core      (clk_core),
    .rst_core_n    (column_rst_n[3]),
    .slice_id      (3'd3),
    .lin_valid     (slice_lin_valid[3]),
    .lin_slice     (slice_lin_slice[3]),
    .lin_list      (slice_lin_list[3]),
    .lin_count     (slice_lin_count[3]),
    .lin_last      (slice_lin_last[3]),
    .lin_data      (slice_lin_data[3]),
    .lcr_word      (lcr_word[3]),
    .req_valid     (req_valid[3]),
    .req_bank      (req_bank[3]),
    .req_addr      (req_addr[3]),
    .req_tag       (req_tag[3]),
    .req_credit    (req_credit[3]),
    .bank_valid    (bank_valid[3]),
    .bank_src      (bank_src[3]),
    .bank_addr     (bank_addr[3]),
    .bank_tag      (bank_tag[3]),
    .rsp_valid     (rsp_valid[3]),
    .rsp_dest      (rsp_dest[3]),
    .rsp_tag       (rsp_tag[3]),
    .rsp_data      (rsp_data[3]),
    .rsp_credit    (rsp_credit[3]),
    .ret_valid     (ret_valid[3]),
    .ret_tag       (ret_tag[3]),
    .ret_data      (ret_data[3]),
    .fill_valid    (slice_fill_valid[3]),
    .fill_addr     (slice_fill_addr[3]),
    .fill_data     (slice_fill_data[3]),
    .lane_valid    (lane_valid[3]),
    .lane_pos      (lane_pos[3]),
    .lane_data     (lane_data[3]),
    .lane_credit   (lane_credit[3]),
    .cfg_op        (slice_cfg_op[3]),
    .cfg_half_valid (slice_half_valid[3]),
    .cfg_half_seg  (slice_half_seg[3]),
    .cfg_restart   (slice_restart[3]),
    .sts_low_seg   (sts_low_seg_raw[3]),
    .sts_done      (sts_done_raw[3]),
    .sts_half_idle (sts_half_idle_raw[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[3]),
    .scan_out      (scan_link[4])
  );

  mgu_slice u_slice_4 (
    .clk_core      (clk_core),
    .rst_core_n    (column_rst_n[4]),
    .slice_id      (3'd4),
    .lin_valid     (slice_lin_valid[4]),
    .lin_slice     (slice_lin_slice[4]),
    .lin_list      (slice_lin_list[4]),
    .lin_count     (slice_lin_count[4]),
    .lin_last      (slice_lin_last[4]),
    .lin_data      (slice_lin_data[4]),
    .lcr_word      (lcr_word[4]),
    .req_valid     (req_valid[4]),
    .req_bank      (req_bank[4]),
    .req_addr      (req_addr[4]),
    .req_tag       (req_tag[4]),
    .req_credit    (req_credit[4]),
    .bank_valid    (bank_valid[4]),
    .bank_src      (bank_src[4]),
    .bank_addr     (bank_addr[4]),
    .bank_tag      (bank_tag[4]),
    .rsp_valid     (rsp_valid[4]),
    .rsp_dest      (rsp_dest[4]),
    .rsp_tag       (rsp_tag[4]),
    .rsp_data      (rsp_data[4]),
    .rsp_credit    (rsp_credit[4]),
    .ret_valid     (ret_valid[4]),
    .ret_tag       (ret_tag[4]),
    .ret_data      (ret_data[4]),
    .fill_valid    (slice_fill_valid[4]),
    .fill_addr     (slice_fill_addr[4]),
    .fill_data     (slice_fill_data[4]),
    .lane_valid    (lane_valid[4]),
    .lane_pos      (lane_pos[4]),
    .lane_data     (lane_data[4]),
    .lane_credit   (lane_credit[4]),
    .cfg_op        (slice_cfg_op[4]),
    .cfg_half_valid (slice_half_valid[4]),
    .cfg_half_seg  (slice_half_seg[4]),
    .cfg_restart   (slice_restart[4]),
    .sts_low_seg   (sts_low_seg_raw[4]),
    .sts_done      (sts_done_raw[4]),
    .sts_half_idle (sts_half_idle_raw[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[4]),
    .scan_out      (scan_link[5])
  );

  mgu_slice u_slice_5 (
    .clk_core      (clk_core),
    .rst_core_n    (column_rst_n[5]),
    .slice_id      (3'd5),
    .lin_valid     (slice_lin_valid[5]),
    .lin_slice     (slice_lin_slice[5]),
    .lin_list      (slice_lin_list[5]),
    .lin_count     (slice_lin_count[5]),
    .lin_last      (slice_lin_last[5]),
    .lin_data      (slice_lin_data[5]),
    .lcr_word      (lcr_word[5]),
    .req_valid     (req_valid[5]),
    .req_bank      (req_bank[5]),
    .req_addr      (req_addr[5]),
    .req_tag       (req_tag[5]),
    .req_credit    (req_credit[5]),
    .bank_valid    (bank_valid[5]),
    .bank_src      (bank_src[5]),
    .bank_addr     (bank_addr[5]),
    .bank_tag      (bank_tag[5]),
    .rsp_valid     (rsp_valid[5]),
    .rsp_dest      (rsp_dest[5]),
    .rsp_tag       (rsp_tag[5]),
    .rsp_data      (rsp_data[5]),
    .rsp_credit    (rsp_credit[5]),
    .ret_valid     (ret_valid[5]),
    .ret_tag       (ret_tag[5]),
    .ret_data      (ret_data[5]),
    .fill_valid    (slice_fill_valid[5]),
    .fill_addr     (slice_fill_addr[5]),
    .fill_data     (slice_fill_data[5]),
    .lane_valid    (lane_valid[5]),
    .lane_pos      (lane_pos[5]),
    .lane_data     (lane_data[5]),
    .lane_credit   (lane_credit[5]),
    .cfg_op        (slice_cfg_op[5]),
    .cfg_half_valid (slice_half_valid[5]),
    .cfg_half_seg  (slice_half_seg[5]),
    .cfg_restart   (slice_restart[5]),
    .sts_low_seg   (sts_low_seg_raw[5]),
    .sts_done      (sts_done_raw[5]),
    .sts_half_idle (sts_half_idle_raw[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[5]),
    .scan_out      (scan_link[6])
  );

  mgu_slice u_slice_6 (
    .clk_core      (clk_core),
    .rst_core_n    (column_rst_n[6]),
    .slice_id      (3'd6),
    .lin_valid     (slice_lin_valid[6]),
    .lin_slice     (slice_lin_slice[6]),
    .lin_list      (slice_lin_list[6]),
    .lin_count     (slice_lin_count[6]),
    .lin_last      (slice_lin_last[6]),
    .lin_data      (slice_lin_data[6]),
    .lcr_word      (lcr_word[6]),
    .req_valid     (req_valid[6]),
    .req_bank      (req_bank[6]),
    .req_addr      (req_addr[6]),
    .req_tag       (req_tag[6]),
    .req_credit    (req_credit[6]),
    .bank_valid    (bank_valid[6]),
    .bank_src      (bank_src[6]),
    .bank_addr     (bank_addr[6]),
    .bank_tag      (bank_tag[6]),
    .rsp_valid     (rsp_valid[6]),
    .rsp_dest      (rsp_dest[6]),
    .rsp_tag       (rsp_tag[6]),
    .rsp_data      (rsp_data[6]),
    .rsp_credit    (rsp_credit[6]),
    .ret_valid     (ret_valid[6]),
    .ret_tag       (ret_tag[6]),
    .ret_data      (ret_data[6]),
    .fill_valid    (slice_fill_valid[6]),
    .fill_addr     (slice_fill_addr[6]),
    .fill_data     (slice_fill_data[6]),
    .lane_valid    (lane_valid[6]),
    .lane_pos      (lane_pos[6]),
    .lane_data     (lane_data[6]),
    .lane_credit   (lane_credit[6]),
    .cfg_op        (slice_cfg_op[6]),
    .cfg_half_valid (slice_half_valid[6]),
    .cfg_half_seg  (slice_half_seg[6]),
    .cfg_restart   (slice_restart[6]),
    .sts_low_seg   (sts_low_seg_raw[6]),
    .sts_done      (sts_done_raw[6]),
    .sts_half_idle (sts_half_idle_raw[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[6]),
    .scan_out      (scan_link[7])
  );

  mgu_slice u_slice_7 (
    .clk_core      (clk_core),
    .rst_core_n    (column_rst_n[7]),
    .slice_id      (3'd7),
    .lin_valid     (slice_lin_valid[7]),
    .lin_slice     (slice_lin_slice[7]),
    .lin_list      (slice_lin_list[7]),
    .lin_count     (slice_lin_count[7]),
    .lin_last      (slice_lin_last[7]),
    .lin_data      (slice_lin_data[7]),
    .lcr_word      (lcr_word[7]),
    .req_valid     (req_valid[7]),
    .req_bank      (req_bank[7]),
    .req_addr      (req_addr[7]),
    .req_tag       (req_tag[7]),
    .req_credit    (req_credit[7]),
    .bank_valid    (bank_valid[7]),
    .bank_src      (bank_src[7]),
    .bank_addr     (bank_addr[7]),
    .bank_tag      (bank_tag[7]),
    .rsp_valid     (rsp_valid[7]),
    .rsp_dest      (rsp_dest[7]),
    .rsp_tag       (rsp_tag[7]),
    .rsp_data      (rsp_data[7]),
    .rsp_credit    (rsp_credit[7]),
    .ret_valid     (ret_valid[7]),
    .ret_tag       (ret_tag[7]),
    .ret_data      (ret_data[7]),
    .fill_valid    (slice_fill_valid[7]),
    .fill_addr     (slice_fill_addr[7]),
    .fill_data     (slice_fill_data[7]),
    .lane_valid    (lane_valid[7]),
    .lane_pos      (lane_pos[7]),
    .lane_data     (lane_data[7]),
    .lane_credit   (lane_credit[7]),
    .cfg_op        (slice_cfg_op[7]),
    .cfg_half_valid (slice_half_valid[7]),
    .cfg_half_seg  (slice_half_seg[7]),
    .cfg_restart   (slice_restart[7]),
    .sts_low_seg   (sts_low_seg_raw[7]),
    .sts_done      (sts_done_raw[7]),
    .sts_half_idle (sts_half_idle_raw[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[7]),
    .scan_out      (scan_link[8])
  );

  // Chains 8 and 9 hold the top's own registers and are stitched after
  // placement, with the slice chains.
  assign scan_out = {2'b00, scan_link[SLICES]};

endmodule
