// Register file, handshake and reset unit test

`timescale 1ns / 1ps

module mgu_regs_tb;
  import mgu_pkg::*;

  localparam real CORE_PERIOD = 0.8889;
  localparam real FABRIC_PERIOD = 2.5;

  logic         clk_core;
  logic         clk_fabric;
  logic         core_clock_on;
  logic         fabric_clock_on;
  logic         rst_core_n;
  logic         rst_fabric_n;

  logic [255:0] list_tdata;
  logic [31:0]  list_tkeep;
  logic [4:0]   list_tdest;
  logic         list_tlast;
  logic         list_tvalid;
  logic         list_tready;
  logic [255:0] fill_tdata;
  logic [19:0]  fill_tuser;
  logic         fill_tlast;
  logic         fill_tvalid;
  logic         fill_tready;
  logic [767:0] res_tdata;
  logic [95:0]  res_tkeep;
  logic         res_tlast;
  logic         res_tvalid;
  logic         res_tready;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [9:0]   scan_out;

  int errors;
  int expect_id;

  mgu_top dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .list_tdata    (list_tdata),
    .list_tkeep    (list_tkeep),
    .list_tdest    (list_tdest),
    .list_tlast    (list_tlast),
    .list_tvalid   (list_tvalid),
    .list_tready   (list_tready),
    .fill_tdata    (fill_tdata),
    .fill_tuser    (fill_tuser),
    .fill_tlast    (fill_tlast),
    .fill_tvalid   (fill_tvalid),
    .fill_tready   (fill_tready),
    .res_tdata     (res_tdata),
    .res_tkeep     (res_tkeep),
    .res_tlast     (res_tlast),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // clocks with unrelated phases, each can be stopped
  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD / 2);
      if (core_clock_on) begin
        clk_core = !clk_core;
      end
    end
  end

  initial begin
    clk_fabric = 1'b0;
    #0.37;
    forever begin
      #(FABRIC_PERIOD / 2);
      if (fabric_clock_on) begin
        clk_fabric = !clk_fabric;
      end
    end
  end

  // port checks during reset
  always @(rst_core_n or list_tready or fill_tready or res_tvalid) begin
    #0.001;
    if (!rst_core_n && (list_tready || fill_tready || res_tvalid)) begin
      errors++;
      $display("FAIL %0t: core port live during core reset", $realtime);
    end
  end

  always @(rst_fabric_n or ahb_hreadyout or ahb_hresp) begin
    #0.001;
    if (!rst_fabric_n && (!ahb_hreadyout || ahb_hresp)) begin
      errors++;
      $display("FAIL %0t: AHB response not OKAY during fabric reset", $realtime);
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $realtime, message);
    end
  endtask

  // one AHB transfer; returns the data and whether ERROR was seen
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output int wait_cycles);
    @(posedge clk_fabric);
    #0.2;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    wait_cycles = 0;
    error = 1'b0;
    do begin
      @(posedge clk_fabric);
    end while (!ahb_hreadyout);
    #0.2;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    forever begin
      @(posedge clk_fabric);
      if (ahb_hresp) begin
        error = 1'b1;
      end
      if (ahb_hreadyout) begin
        break;
      end
      if (!ahb_hresp) begin
        errors++;
        $display("FAIL %0t: wait state without ERROR", $realtime);
      end
      wait_cycles++;
    end
    read_data = ahb_hrdata;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error);
    logic [31:0] unused;
    bit error;
    int wait_cycles;
    ahb_transfer(1'b1, address, 3'd2, value, unused, error, wait_cycles);
    check(error == expect_error, $sformatf("write 0x%03h answered %s", address, error ? "ERROR" : "OKAY"));
    if (error) begin
      check(wait_cycles == 1, "ERROR takes two cycles");
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    int wait_cycles;
    ahb_transfer(1'b0, address, 3'd2, 32'd0, value, error, wait_cycles);
    check(!error, $sformatf("read 0x%03h answered ERROR", address));
  endtask

  // wait for CFG_CURRENT, then compare the core's copy with the register
  task automatic expect_current(input string label);
    logic [31:0] status;
    logic [31:0] query_op;
    int tries;
    tries = 0;
    do begin
      ahb_read(12'h008, status);
      tries++;
    end while (!status[0] && tries < 40);
    check(status[0], {label, ": CFG_CURRENT never rose"});
    ahb_read(12'h004, query_op);
    check(dut.op_copy == query_op[2:0], $sformatf("%s: core copy %0d, QUERY_OP %0d", label, dut.op_copy, query_op[2:0]));
    check(status[1] == 1'b0, {label, ": CORE_RESET still high"});
  endtask

  task automatic pulse_core_reset(input real length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(input real length);
    rst_fabric_n = 1'b0;
    #(length);
    rst_fabric_n = 1'b1;
  endtask

  initial begin
    logic [31:0] value;
    bit error;
    int wait_cycles;

    errors = 0;
    if (!$value$plusargs("expect_id=%h", expect_id)) begin
      expect_id = 32'h4D47_5501;
    end
    core_clock_on = 1'b1;
    fabric_clock_on = 1'b1;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    list_tdata = '0;
    list_tkeep = '1;
    list_tdest = '0;
    list_tlast = 1'b0;
    list_tvalid = 1'b0;
    fill_tdata = '0;
    fill_tuser = '0;
    fill_tlast = 1'b0;
    fill_tvalid = 1'b0;
    res_tready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    #20;
    rst_core_n = 1'b1;
    #3.1;
    rst_fabric_n = 1'b1;
    #20;

    // register map and responses
    $display("test: register map");
    ahb_read(12'h000, value);
    check(value == 32'(expect_id), $sformatf("ID reads 0x%08h", value));
    ahb_read(12'h004, value);
    check(value == 32'h7, "QUERY_OP resets to 7");
    expect_current("after power-up");
    ahb_read(12'h00C, value);
    check(value == 32'h0, "QUERY_COUNT starts at 0");
    ahb_read(12'h100, value);
    check(value == 32'h0, "unmapped address reads 0");
    ahb_write(12'h100, 32'hFFFF_FFFF, 1'b0);
    ahb_write(12'h000, 32'h0, 1'b0);
    ahb_read(12'h000, value);
    check(value == 32'(expect_id), "ID ignores writes");

    // write and read back, back to back
    $display("test: QUERY_OP write and handshake");
    ahb_write(12'h004, 32'h5, 1'b0);
    ahb_read(12'h004, value);
    check(value == 32'h5, $sformatf("QUERY_OP reads %0d after writing 5", value));
    expect_current("after one write");
    check(list_tready, "list_tready high when idle");

    // ERROR on a narrow transfer
    $display("test: ERROR on hsize other than 2");
    ahb_transfer(1'b1, 12'h004, 3'd1, 32'h2, value, error, wait_cycles);
    check(error && wait_cycles == 1, "narrow write answers ERROR in two cycles");
    ahb_transfer(1'b0, 12'h000, 3'd0, 32'h0, value, error, wait_cycles);
    check(error && wait_cycles == 1, "narrow read answers ERROR in two cycles");
    ahb_read(12'h004, value);
    check(value == 32'h5, "narrow write left QUERY_OP unchanged");

    // core reset alone, after one write
    $display("test: core reset alone after one write");
    rst_core_n = 1'b0;
    #6;
    ahb_read(12'h008, value);
    check(value[1] == 1'b1 && value[0] == 1'b0, $sformatf("STATUS during core reset 0x%0h", value));
    ahb_write(12'h004, 32'h3, 1'b1);
    ahb_read(12'h004, value);
    check(value == 32'h5, "QUERY_OP unchanged by the rejected write");
    rst_core_n = 1'b1;
    expect_current("core reset after one write");

    // core reset alone, after two writes
    $display("test: core reset alone after two writes");
    ahb_write(12'h004, 32'h1, 1'b0);
    ahb_write(12'h004, 32'h6, 1'b0);
    pulse_core_reset(CORE_PERIOD);
    expect_current("core reset after two writes");
    check(dut.op_copy == 3'd6, "core copy is the last write");

    // fabric reset alone, clock stopped for part of it
    $display("test: fabric reset alone");
    rst_fabric_n = 1'b0;
    #1;
    fabric_clock_on = 1'b0;
    #10;
    fabric_clock_on = 1'b1;
    #5;
    rst_fabric_n = 1'b1;
    expect_current("fabric reset alone");
    ahb_read(12'h004, value);
    check(value == 32'h7, "QUERY_OP back to 7 after a fabric reset");

    // core ports with the clock stopped
    $display("test: core reset with the core clock stopped");
    check(list_tready, "list_tready high before the reset");
    core_clock_on = 1'b0;
    #2;
    rst_core_n = 1'b0;
    #0.01;
    check(!list_tready, "list_tready low at once with the clock stopped");
    #5;
    rst_core_n = 1'b1;
    #3;
    core_clock_on = 1'b1;
    #20;
    check(list_tready, "list_tready back after the reset");
    expect_current("core reset with the clock stopped");

    // Minimum-length resets at every phase of a configuration transfer:
    // write, wait a varying delay, then fire one reset.
    $display("test: minimum-length resets across a transfer");
    for (int which = 0; which < 3; which++) begin
      for (int step = 0; step < 40; step++) begin
        ahb_write(12'h004, 32'(step % 8), 1'b0);
        #(0.33 * step);
        if (which == 0) begin
          pulse_core_reset(CORE_PERIOD);
        end else if (which == 1) begin
          pulse_fabric_reset(FABRIC_PERIOD);
        end else begin
          fork
            pulse_core_reset(CORE_PERIOD);
            begin
              #(0.11 * step);
              pulse_fabric_reset(FABRIC_PERIOD);
            end
          join
        end
        #12;
        expect_current($sformatf("reset %0d at step %0d", which, step));
      end
    end

    // first cycles after a fabric reset
    $display("test: access right after a fabric reset");
    ahb_write(12'h004, 32'h2, 1'b0);
    @(posedge clk_fabric);
    #0.3;
    rst_fabric_n = 1'b0;
    #(FABRIC_PERIOD);
    rst_fabric_n = 1'b1;
    for (int delay = 0; delay < 4; delay++) begin
      pulse_fabric_reset(FABRIC_PERIOD);
      repeat (delay) @(posedge clk_fabric);
      ahb_write(12'h004, 32'h4, 1'b0);
      ahb_read(12'h004, value);
      $display("  write issued %0d cycles after release: QUERY_OP reads %0d", delay, value);
    end
    expect_current("after the fabric reset sweep");

    if (errors == 0) begin
      $display("UNIT PASS mgu_regs_tb");
    end else begin
      $display("UNIT FAIL mgu_regs_tb: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("UNIT FAIL mgu_regs_tb: watchdog");
    $finish;
  end

endmodule
