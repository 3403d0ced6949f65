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

endmodule
