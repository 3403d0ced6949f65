// Reorder buffer and result lane

module mgu_reorder
  import mgu_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic [2:0]       slice_id,
  input  logic [1:0][19:0] half_seg,

  input  logic             ret_valid,
  input  logic [5:0]       ret_tag,
  input  logic [63:0]      ret_data,

  output logic [5:0]       tag_read_index,
  input  logic [9:0]       tag_read_data,
  output logic             row_left,
  output logic             row_left_half,

  output logic             lane_valid,
  output logic [31:0]      lane_pos,
  output logic [63:0]      lane_data,
  input  logic             lane_credit,

  output logic             idle
);

  logic        return_valid;
  logic [5:0]  return_tag;
  logic [63:0] return_data;

  logic [TAGS-1:0] present;
  logic [5:0]  head;
  logic [3:0]  credits;
  logic        credit_back;
  logic        issue;
  logic [63:0] read_data;

  logic        stage_valid;
  logic [9:0]  stage_low;

  // register the return
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (ret_valid) begin
      return_tag <= ret_tag;
      return_data <= ret_data;
    end
  end

  // issue the head row once it is present and a lane credit is held
  assign issue = present[head] && (credits != 4'd0);
  assign tag_read_index = head;

  mgu_ram_1r1w_64x64 u_buffer (
    .clk_core     (clk_core),
    .write_enable (return_valid),
    .write_addr   (return_tag),
    .write_data   (return_data),
    .read_enable  (issue),
    .read_addr    (head),
    .read_data    (read_data)
  );

  // A tag is marked present at its write edge, so it is read one edge later
  // at the earliest and never at the edge that writes it.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      present <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (return_valid && (return_tag == 6'(t))) begin
          present[t] <= 1'b1;
        end else if (issue && (head == 6'(t))) begin
          present[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      head <= '0;
    end else begin
      head <= head + 6'(issue);
    end
  end

  // count lane credits
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      credit_back <= 1'b0;
      credits <= 4'(LANE_CREDITS);
    end else begin
      credit_back <= lane_credit;
      credits <= credits - 4'(issue) + 4'(credit_back);
    end
  end

  // carry position bits beside the read
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= issue;
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue) begin
      stage_low <= tag_read_data;
    end
  end

  assign row_left = stage_valid;
  assign row_left_half = stage_low[9];

  // register the result lane
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (stage_valid) begin
      lane_pos <= {half_seg[stage_low[9]], slice_id, stage_low[8:0]};
      lane_data <= read_data;
    end
  end

  assign idle = !stage_valid;

endmodule
