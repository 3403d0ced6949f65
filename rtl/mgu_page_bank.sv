// Page bank and response queues

module mgu_page_bank
  import mgu_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        bank_valid,
  input  logic [2:0]  bank_src,
  input  logic [9:0]  bank_addr,
  input  logic [5:0]  bank_tag,

  input  logic        fill_valid,
  input  logic [9:0]  fill_addr,
  input  logic [63:0] fill_data,

  output logic        rsp_valid,
  output logic [2:0]  rsp_dest,
  output logic [5:0]  rsp_tag,
  output logic [63:0] rsp_data,
  input  logic [7:0]  rsp_credit
);

  // Assertions start at the first reset. A simulation that begins from
  // random register values, as the gate-level runs do, sees this module's
  // reset high for a few cycles before the reset reaches it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
    end
  end

  // size pointers for QUEUE_DEPTH 4 to 16
  localparam int PTR_W = (QUEUE_DEPTH > 8) ? 4 : ((QUEUE_DEPTH > 4) ? 3 : 2);
  localparam int COUNT_W = PTR_W + 1;

  logic        access_valid;
  logic [2:0]  access_src;
  logic [9:0]  access_addr;
  logic [5:0]  access_tag;

  logic        write_valid;
  logic [9:0]  write_addr;
  logic [63:0] write_data;

  logic [7:0]  read_arrive;
  logic [5:0]  read_tag;
  logic [3:0]  read_macro;

  logic [3:0][63:0] macro_data;
  logic [63:0] read_data;

  logic [69:0] queue_data [8][QUEUE_DEPTH];
  logic [7:0][PTR_W-1:0]   queue_write;
  logic [7:0][PTR_W-1:0]   queue_read;
  logic [7:0][COUNT_W-1:0] queue_count;
  logic [7:0][1:0]    credits;
  logic [7:0]         queue_busy;
  logic [7:0]         has_credit;
  logic [7:0]         credit_back;
  logic [7:0]         request;
  logic               grant_valid;
  logic [2:0]         grant_index;
  logic [7:0]         grant_select;
  logic [7:0][69:0]   offer;
  logic [69:0]        response;

  // register bank and fill inputs
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      access_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      access_valid <= bank_valid;
      write_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (bank_valid) begin
      access_src <= bank_src;
      access_addr <= bank_addr;
      access_tag <= bank_tag;
    end
  end

  always_ff @(posedge clk_core) begin
    if (fill_valid) begin
      write_addr <= fill_addr;
      write_data <= fill_data;
    end
  end

  // place two macros in each half
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic read_hit;
    logic write_hit;

    assign read_hit = access_valid && (access_addr[9:8] == 2'(m));
    assign write_hit = write_valid && (write_addr[9:8] == 2'(m));

    mgu_ram_1rw_256x64 u_ram (
      .clk_core     (clk_core),
      .enable       (read_hit || write_hit),
      .write_enable (write_hit),
      .addr         (write_hit ? write_addr[7:0] : access_addr[7:0]),
      .write_data   (write_data),
      .read_data    (macro_data[m])
    );

    // check that fill never meets a read
`ifndef SYNTHESIS
    no_collision : assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen) !(read_hit && write_hit));
`endif
  end

  // track the read in flight
  // The destination and the macro are kept one-hot, because both select
  // wide data in the cycle after the macro read.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_arrive <= '0;
    end else begin
      for (int d = 0; d < 8; d++) begin
        read_arrive[d] <= access_valid && (access_src == 3'(d));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (access_valid) begin
      read_tag <= access_tag;
      for (int m = 0; m < 4; m++) begin
        read_macro[m] <= access_addr[9:8] == 2'(m);
      end
    end
  end

  always_comb begin
    read_data = '0;
    for (int m = 0; m < 4; m++) begin
      read_data = read_data | ({64{read_macro[m]}} & macro_data[m]);
    end
  end

  // An empty queue with a credit offers the read data itself, so the data
  // reach rsp_ at the edge after the macro read without a queue stage. Every
  // read is written into its queue, and a write-through also pulls it in the
  // same cycle, which keeps the arbiter out of the queue write enables.
  for (genvar d = 0; d < 8; d++) begin : g_queue
    logic arrive;
    logic push;
    logic pull;
    logic busy;

    assign busy = queue_busy[d];

    assign arrive = read_arrive[d];
    assign request[d] = (busy || arrive) && has_credit[d];
    assign pull = grant_select[d];
    assign push = arrive;
    assign offer[d] = busy ? queue_data[d][queue_read[d]] : {read_tag, read_data};

    always_ff @(posedge clk_core) begin
      if (push) begin
        queue_data[d][queue_write[d]] <= {read_tag, read_data};
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        queue_write[d] <= '0;
        queue_read[d] <= '0;
        queue_count[d] <= '0;
      end else begin
        if (push) begin
          queue_write[d] <= (queue_write[d] == PTR_W'(QUEUE_DEPTH - 1)) ? '0 : queue_write[d] + 1'b1;
        end
        if (pull) begin
          queue_read[d] <= (queue_read[d] == PTR_W'(QUEUE_DEPTH - 1)) ? '0 : queue_read[d] + 1'b1;
        end
        queue_count[d] <= queue_count[d] + COUNT_W'(push) - COUNT_W'(pull);
      end
    end

    // keep the queue's occupancy as a flag of its own
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        queue_busy[d] <= 1'b0;
      end else begin
        queue_busy[d] <= (queue_count[d] + COUNT_W'(push) - COUNT_W'(pull)) != '0;
      end
    end

    // count destination slot credits
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        credits[d] <= 2'(RSP_SLOTS);
      end else begin
        credits[d] <= credits[d] - 2'(pull) + 2'(credit_back[d]);
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        has_credit[d] <= 1'b1;
      end else begin
        has_credit[d] <= (credits[d] - 2'(pull) + 2'(credit_back[d])) != 2'd0;
      end
    end

    // check for overflow, which the top's grant rule prevents
`ifndef SYNTHESIS
    no_overflow : assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen) !push || pull || (queue_count[d] != COUNT_W'(QUEUE_DEPTH)));
`endif
  end

  // register credit returns
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      credit_back <= '0;
    end else begin
      credit_back <= rsp_credit;
    end
  end

  // grant one response a cycle
  mgu_slice_arbiter u_arbiter (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .request      (request),
    .grant_valid  (grant_valid),
    .grant_index  (grant_index),
    .grant_select (grant_select)
  );

  // pick the granted offer
  always_comb begin
    response = '0;
    for (int d = 0; d < 8; d++) begin
      response = response | ({70{grant_select[d]}} & offer[d]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (grant_valid) begin
      rsp_dest <= grant_index;
      rsp_tag <= response[69:64];
      rsp_data <= response[63:0];
    end
  end

endmodule
