// Request queue

module mgu_request_queue
  import mgu_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             restart,

  input  logic             root_valid,
  input  logic [31:0]      root_data,
  input  logic [32:0]      root_floor,
  output logic             root_ready,

  input  logic [1:0]       half_valid,
  input  logic [1:0][19:0] half_seg,

  output logic             req_valid,
  output logic [2:0]       req_bank,
  output logic [9:0]       req_addr,
  output logic [5:0]       req_tag,
  input  logic [7:0]       req_credit,

  input  logic [5:0]       tag_read_index,
  output logic [9:0]       tag_read_data,
  input  logic             row_left,
  input  logic             row_left_half,

  output logic [19:0]      sts_low_seg,
  output logic [1:0]       sts_half_idle,
  output logic             idle
);

  // size pointers for QUEUE_DEPTH 4 to 16
  localparam int PTR_W = (QUEUE_DEPTH > 8) ? 4 : ((QUEUE_DEPTH > 4) ? 3 : 2);
  localparam int COUNT_W = PTR_W + 1;

  logic [32:0]        check_value;
  logic               check_real;
  logic [31:0]        position;
  logic               half;
  logic [2:0]         bank;
  logic               resident;
  logic               tag_free;
  logic               queue_space;
  logic               pass;

  logic [5:0]         tag_next;
  logic [6:0]         tags_used;
  logic [9:0]         tag_store [TAGS];
  logic [1:0][6:0]    in_flight;

  logic [15:0]        queue_data [8][QUEUE_DEPTH];
  logic [7:0][PTR_W-1:0]   queue_write;
  logic [7:0][PTR_W-1:0]   queue_read;
  logic [7:0][COUNT_W-1:0] queue_count;
  logic [7:0]         queue_busy;
  logic [7:0][1:0]    credits;
  logic [7:0]         credit_back;
  logic [7:0]         request;
  logic               grant_valid;
  logic [2:0]         grant_index;
  logic [7:0]         grant_select;
  logic [7:0][15:0]   queue_head;
  logic [15:0]        grant_entry;

  // hold the oldest root output, or the root floor
  mgu_slice_head u_check (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .restart    (restart),
    .in_valid   (root_valid),
    .in_data    (root_data),
    .in_floor   (root_floor),
    .in_ready   (root_ready),
    .pop        (pass),
    .head_value (check_value),
    .head_real  (check_real)
  );

  // check residency
  assign position = check_value[31:0];
  assign half = position[12];
  assign bank = position[2:0];
  assign resident = half_valid[half] && (half_seg[half] == position[31:12]);
  assign tag_free = tags_used != 7'(TAGS);
  assign queue_space = queue_count[bank] != COUNT_W'(QUEUE_DEPTH);
  assign pass = check_real && resident && tag_free && queue_space;

  // allocate tags in order
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tag_next <= '0;
      tags_used <= '0;
    end else begin
      tag_next <= tag_next + 6'(pass);
      tags_used <= tags_used + 7'(pass) - 7'(row_left);
    end
  end

  // store low position bits by tag
  always_ff @(posedge clk_core) begin
    if (pass) begin
      tag_store[tag_next] <= {position[12], position[8:0]};
    end
  end

  assign tag_read_data = tag_store[tag_read_index];

  // count rows in flight per half
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      in_flight <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        in_flight[h] <= in_flight[h] + 7'(pass && (half == 1'(h))) - 7'(row_left && (row_left_half == 1'(h)));
      end
    end
  end

  // queue by bank
  for (genvar b = 0; b < 8; b++) begin : g_queue
    logic push;
    logic pull;

    assign push = pass && (bank == 3'(b));
    assign pull = grant_select[b];
    assign queue_busy[b] = queue_count[b] != '0;
    assign request[b] = queue_busy[b] && (credits[b] != 2'd0);
    assign queue_head[b] = queue_data[b][queue_read[b]];

    always_ff @(posedge clk_core) begin
      if (push) begin
        queue_data[b][queue_write[b]] <= {position[12:3], tag_next};
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        queue_write[b] <= '0;
        queue_read[b] <= '0;
        queue_count[b] <= '0;
      end else begin
        if (push) begin
          queue_write[b] <= (queue_write[b] == PTR_W'(QUEUE_DEPTH - 1)) ? '0 : queue_write[b] + 1'b1;
        end
        if (pull) begin
          queue_read[b] <= (queue_read[b] == PTR_W'(QUEUE_DEPTH - 1)) ? '0 : queue_read[b] + 1'b1;
        end
        queue_count[b] <= queue_count[b] + COUNT_W'(push) - COUNT_W'(pull);
      end
    end

    // count bank slot credits
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        credits[b] <= 2'(REQ_SLOTS);
      end else begin
        credits[b] <= credits[b] - 2'(pull) + 2'(credit_back[b]);
      end
    end
  end

  // register credit returns
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      credit_back <= '0;
    end else begin
      credit_back <= req_credit;
    end
  end

  // grant one request a cycle
  mgu_slice_arbiter u_arbiter (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .request      (request),
    .grant_valid  (grant_valid),
    .grant_index  (grant_index),
    .grant_select (grant_select)
  );

  // pick the granted head
  always_comb begin
    grant_entry = '0;
    for (int b = 0; b < 8; b++) begin
      grant_entry = grant_entry | ({16{grant_select[b]}} & queue_head[b]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (grant_valid) begin
      req_bank <= grant_index;
      req_addr <= grant_entry[15:6];
      req_tag <= grant_entry[5:0];
    end
  end

  // report status
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || restart) begin
      sts_low_seg <= '0;
    end else if (check_value[32]) begin
      sts_low_seg <= '1;
    end else begin
      sts_low_seg <= check_value[31:12];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      sts_half_idle <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        sts_half_idle[h] <= !half_valid[h] && (in_flight[h] == '0);
      end
    end
  end

  assign idle = !check_real && (tags_used == '0);

endmodule
