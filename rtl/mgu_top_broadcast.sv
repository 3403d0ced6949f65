// Broadcast register tree

module mgu_top_broadcast #(
  parameter int               BRANCHES      = 8,
  parameter int               CONTROL_WIDTH = 1,
  parameter int               DATA_WIDTH    = 1,
  parameter logic [CONTROL_WIDTH-1:0] CONTROL_RESET = '0
) (
  input  logic                                    clk,
  input  logic                                    root_rst_n,
  input  logic [BRANCHES-1:0]                     branch_rst_n,
  input  logic [CONTROL_WIDTH-1:0]                control_in,
  input  logic [DATA_WIDTH-1:0]                   data_in,
  output logic [BRANCHES-1:0][CONTROL_WIDTH-1:0]  control_out,
  output logic [BRANCHES-1:0][DATA_WIDTH-1:0]     data_out
);

  logic [CONTROL_WIDTH-1:0] root_control;
  logic [DATA_WIDTH-1:0]    root_data;

  // register at the source
  always_ff @(posedge clk) begin
    if (!root_rst_n) begin
      root_control <= CONTROL_RESET;
    end else begin
      root_control <= control_in;
    end
  end

  always_ff @(posedge clk) begin
    root_data <= data_in;
  end

  // One copy per branch, placed beside its slices. The keep attribute on
  // each block stops synthesis from merging the identical copies.
  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_branch
    logic [CONTROL_WIDTH-1:0] copy_control;
    logic [DATA_WIDTH-1:0]    copy_data;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!branch_rst_n[branch]) begin
        copy_control <= CONTROL_RESET;
      end else begin
        copy_control <= root_control;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      copy_data <= root_data;
    end

    assign control_out[branch] = copy_control;
    assign data_out[branch] = copy_data;
  end

endmodule
