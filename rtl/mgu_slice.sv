// Merge-and-gather slice

module mgu_slice
  import mgu_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [2:0]   slice_id,

  // list words in
  input  logic         lin_valid,
  input  logic [2:0]   lin_slice,
  input  logic [1:0]   lin_list,
  input  logic [3:0]   lin_count,
  input  logic         lin_last,
  input  logic [255:0] lin_data,

  // list credits out
  output logic [3:0]   lcr_word,

  // requests out
  output logic         req_valid,
  output logic [2:0]   req_bank,
  output logic [9:0]   req_addr,
  output logic [5:0]   req_tag,
  input  logic [7:0]   req_credit,

  // requests in for this slice's bank
  input  logic         bank_valid,
  input  logic [2:0]   bank_src,
  input  logic [9:0]   bank_addr,
  input  logic [5:0]   bank_tag,

  // responses out from the bank
  output logic         rsp_valid,
  output logic [2:0]   rsp_dest,
  output logic [5:0]   rsp_tag,
  output logic [63:0]  rsp_data,
  input  logic [7:0]   rsp_credit,

  // returning responses in
  input  logic         ret_valid,
  input  logic [5:0]   ret_tag,
  input  logic [63:0]  ret_data,

  // page-fill words in
  input  logic         fill_valid,
  input  logic [9:0]   fill_addr,
  input  logic [63:0]  fill_data,

  // result lane out
  output logic         lane_valid,
  output logic [31:0]  lane_pos,
  output logic [63:0]  lane_data,
  input  logic         lane_credit,

  // configuration in
  input  logic [2:0]   cfg_op,
  input  logic [1:0]   cfg_half_valid,
  input  logic [39:0]  cfg_half_seg,
  input  logic         cfg_restart,

  // status out
  output logic [19:0]  sts_low_seg,
  output logic         sts_done,
  output logic [1:0]   sts_half_idle,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         beat_valid;
  logic [1:0]   beat_list;
  logic [3:0]   beat_count;
  logic         beat_last;
  logic [255:0] beat_data;

  logic [2:0]       op;
  logic [1:0]       half_valid;
  logic [1:0][19:0] half_seg;
  logic             restart;

  logic [3:0]       list_valid;
  logic [3:0][31:0] list_data;
  logic [3:0][32:0] list_floor;
  logic [3:0]       list_ready;

  logic        root_valid;
  logic [31:0] root_data;
  logic [32:0] root_floor;
  logic        root_ready;
  logic        tree_idle;

  logic [5:0]  tag_read_index;
  logic [9:0]  tag_read_data;
  logic        row_left;
  logic        row_left_half;
  logic        queue_idle;
  logic        reorder_idle;

  // register the list beat
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= lin_valid && (lin_slice == slice_id);
    end
  end

  always_ff @(posedge clk_core) begin
    if (lin_valid && (lin_slice == slice_id)) begin
      beat_list <= lin_list;
      beat_count <= lin_count;
      beat_last <= lin_last;
      beat_data <= lin_data;
    end
  end

  // register configuration
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      op <= '0;
      half_valid <= '0;
      half_seg <= '0;
      restart <= 1'b0;
    end else begin
      op <= cfg_op;
      half_valid <= cfg_half_valid;
      half_seg <= cfg_half_seg;
      restart <= cfg_restart;
    end
  end

  // buffer the four lists
  for (genvar k = 0; k < 4; k++) begin : g_list
    mgu_list_input u_list (
      .clk_core   (clk_core),
      .rst_core_n (rst_core_n),
      .restart    (restart),
      .beat_valid (beat_valid && (beat_list == 2'(k))),
      .beat_count (beat_count),
      .beat_last  (beat_last),
      .beat_data  (beat_data),
      .out_valid  (list_valid[k]),
      .out_data   (list_data[k]),
      .out_floor  (list_floor[k]),
      .out_ready  (list_ready[k]),
      .credit     (lcr_word[k])
    );
  end

  // merge the lists
  mgu_merge_tree u_tree (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .restart    (restart),
    .op         (op),
    .list_valid (list_valid),
    .list_data  (list_data),
    .list_floor (list_floor),
    .list_ready (list_ready),
    .root_valid (root_valid),
    .root_data  (root_data),
    .root_floor (root_floor),
    .root_ready (root_ready),
    .idle       (tree_idle)
  );

  // queue requests by bank
  mgu_request_queue u_request (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .restart        (restart),
    .root_valid     (root_valid),
    .root_data      (root_data),
    .root_floor     (root_floor),
    .root_ready     (root_ready),
    .half_valid     (half_valid),
    .half_seg       (half_seg),
    .req_valid      (req_valid),
    .req_bank       (req_bank),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .req_credit     (req_credit),
    .tag_read_index (tag_read_index),
    .tag_read_data  (tag_read_data),
    .row_left       (row_left),
    .row_left_half  (row_left_half),
    .sts_low_seg    (sts_low_seg),
    .sts_half_idle  (sts_half_idle),
    .idle           (queue_idle)
  );

  // serve this slice's bank
  mgu_page_bank u_bank (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .bank_valid (bank_valid),
    .bank_src   (bank_src),
    .bank_addr  (bank_addr),
    .bank_tag   (bank_tag),
    .fill_valid (fill_valid),
    .fill_addr  (fill_addr),
    .fill_data  (fill_data),
    .rsp_valid  (rsp_valid),
    .rsp_dest   (rsp_dest),
    .rsp_tag    (rsp_tag),
    .rsp_data   (rsp_data),
    .rsp_credit (rsp_credit)
  );

  // restore position order
  mgu_reorder u_reorder (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .slice_id       (slice_id),
    .half_seg       (half_seg),
    .ret_valid      (ret_valid),
    .ret_tag        (ret_tag),
    .ret_data       (ret_data),
    .tag_read_index (tag_read_index),
    .tag_read_data  (tag_read_data),
    .row_left       (row_left),
    .row_left_half  (row_left_half),
    .lane_valid     (lane_valid),
    .lane_pos       (lane_pos),
    .lane_data      (lane_data),
    .lane_credit    (lane_credit),
    .idle           (reorder_idle)
  );

  // Done clears at the edge that applies the registered restart, two edges
  // after the cfg_restart pulse. The ended flags clear at the same edge, so
  // done cannot return for the old query.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || restart) begin
      sts_done <= 1'b0;
    end else begin
      sts_done <= tree_idle && queue_idle && reorder_idle;
    end
  end

  // tie off scan until the chains are stitched
  assign scan_out = '0;

endmodule
