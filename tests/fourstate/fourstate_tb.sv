// Four-state reset check

`timescale 1ns/1ps

module fourstate_tb;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fabric_n = 1'b1;
  logic clocks_on = 1'b0;
  int errors = 0;

  // control outputs
  logic list_tready;
  logic fill_tready;
  logic res_tvalid;
  logic res_tlast;
  logic [95:0] res_tkeep;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [767:0] res_tdata;
  logic [31:0] ahb_hrdata;
  logic [9:0] scan_out;

  always #0.4445 clk_core = clocks_on ? ~clk_core : clk_core;
  always #1.25 clk_fabric = clocks_on ? ~clk_fabric : clk_fabric;

  mgu_top dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .list_tdata('0),
    .list_tkeep('0),
    .list_tdest('0),
    .list_tlast(1'b0),
    .list_tvalid(1'b0),
    .list_tready(list_tready),
    .fill_tdata('0),
    .fill_tuser('0),
    .fill_tlast(1'b0),
    .fill_tvalid(1'b0),
    .fill_tready(fill_tready),
    .res_tdata(res_tdata),
    .res_tkeep(res_tkeep),
    .res_tlast(res_tlast),
    .res_tvalid(res_tvalid),
    .res_tready(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans('0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // check one control output
  task automatic expect_value(string name, logic [95:0] value, logic [95:0] wanted, string phase);
    if (^value === 1'bx || value !== wanted) begin
      $display("FAIL %s: %s reads %h, expected %h", phase, name, value, wanted);
      errors++;
    end
  endtask

  task automatic check_reset_outputs(string phase);
    expect_value("list_tready", list_tready, 0, phase);
    expect_value("fill_tready", fill_tready, 0, phase);
    expect_value("res_tvalid", res_tvalid, 0, phase);
    expect_value("ahb_hreadyout", ahb_hreadyout, 1, phase);
    expect_value("ahb_hresp", ahb_hresp, 0, phase);
  endtask

  task automatic check_known(string phase);
    expect_value("list_tready", list_tready, list_tready, phase);
    expect_value("fill_tready", fill_tready, fill_tready, phase);
    expect_value("res_tvalid", res_tvalid, 0, phase);
    expect_value("res_tlast", res_tlast, res_tlast, phase);
    expect_value("res_tkeep", res_tkeep, res_tkeep, phase);
    expect_value("ahb_hreadyout", ahb_hreadyout, 1, phase);
    expect_value("ahb_hresp", ahb_hresp, 0, phase);
  endtask

  initial begin
    // assert both resets with the clocks stopped
    #5;
    $display("resets asserted, clocks stopped");
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #5;
    check_reset_outputs("reset, clocks stopped");

    // run the clocks in reset
    clocks_on = 1'b1;
    #50;
    $display("clocks running in reset");
    check_reset_outputs("reset, clocks running");

    // release and let every synchronizer settle
    rst_fabric_n = 1'b1;
    #3.3;
    rst_core_n = 1'b1;
    #200;
    $display("resets released");
    check_known("after reset");
    expect_value("list_tready", list_tready, 1, "after reset");
    expect_value("fill_tready", fill_tready, fill_tready, "after reset");

    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
