// List and reorder buffer RAM

module mgu_ram_1r1w_64x64 (
  input  logic        clk_core,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .wclk      (clk_core),
    .rclk      (clk_core),
    .waddr_in  (write_addr),
    .raddr_in  (read_addr),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
