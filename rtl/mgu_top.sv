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
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

endmodule
