// Quiet slice for register-file tests

module mgu_slice
  import mgu_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [2:0]   slice_id,
  input  logic         lin_valid,
  input  logic [2:0]   lin_slice,
  input  logic [1:0]   lin_list,
  input  logic [3:0]   lin_count,
  input  logic         lin_last,
  input  logic [255:0] lin_data,
  output logic [3:0]   lcr_word,
  output logic         req_valid,
  output logic [2:0]   req_bank,
  output logic [9:0]   req_addr,
  output logic [5:0]   req_tag,
  input  logic [7:0]   req_credit,
  input  logic         bank_valid,
  input  logic [2:0]   bank_src,
  input  logic [9:0]   bank_addr,
  input  logic [5:0]   bank_tag,
  output logic         rsp_valid,
  output logic [2:0]   rsp_dest,
  output logic [5:0]   rsp_tag,
  output logic [63:0]  rsp_data,
  input  logic [7:0]   rsp_credit,
  input  logic         ret_valid,
  input  logic [5:0]   ret_tag,
  input  logic [63:0]  ret_data,
  input  logic         fill_valid,
  input  logic [9:0]   fill_addr,
  input  logic [63:0]  fill_data,
  output logic         lane_valid,
  output logic [31:0]  lane_pos,
  output logic [63:0]  lane_data,
  input  logic         lane_credit,
  input  logic [2:0]   cfg_op,
  input  logic [1:0]   cfg_half_valid,
  input  logic [39:0]  cfg_half_seg,
  input  logic         cfg_restart,
  output logic [19:0]  sts_low_seg,
  output logic         sts_done,
  output logic [1:0]   sts_half_idle,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // no traffic, always idle
  assign lcr_word = '0;
  assign req_valid = 1'b0;
  assign req_bank = '0;
  assign req_addr = '0;
  assign req_tag = '0;
  assign rsp_valid = 1'b0;
  assign rsp_dest = '0;
  assign rsp_tag = '0;
  assign rsp_data = '0;
  assign lane_valid = 1'b0;
  assign lane_pos = '0;
  assign lane_data = '0;
  assign sts_low_seg = '0;
  assign sts_done = 1'b0;
  assign sts_half_idle = 2'b11;
  assign scan_out = '0;

endmodule
