// AHB-Lite register file

module mgu_ahb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        core_in_reset,

  // AHB-Lite slave
  // The byte offset, the burst bit of htrans and the upper write data
  // bits are not needed by any register.
  // verilator lint_off UNUSEDSIGNAL
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // configuration to the core
  output logic [2:0]  query_op,
  output logic        config_send,
  input  logic        config_busy,

  // status from the core
  input  logic [2:0]  status_op,
  input  logic        status_busy,
  input  logic        status_fill_error,
  input  logic [15:0] status_query_count
);

  localparam logic [31:0] UNIT_ID = 32'h4D47_5501;
  localparam logic [9:0]  WORD_ID = 10'h000;
  localparam logic [9:0]  WORD_QUERY_OP = 10'h001;
  localparam logic [9:0]  WORD_STATUS = 10'h002;
  localparam logic [9:0]  WORD_QUERY_COUNT = 10'h003;

  logic        selected;
  logic [9:0]  word;
  logic        reject;
  logic        op_write_pending;
  logic        op_forward;
  logic        config_pending;
  logic        config_current;
  logic [31:0] read_value;

  // address phase
  assign selected = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word = ahb_haddr[11:2];
  assign reject = ahb_hsize != 3'd2 || (ahb_hwrite && word == WORD_QUERY_OP && core_in_reset);

  // A read in the data phase of a QUERY_OP write returns the new value.
  assign op_forward = op_write_pending && word == WORD_QUERY_OP;

  // A write clears the bit at once, since query_op and config_pending take
  // it one edge after its data phase, where a read of STATUS can lie.
  assign config_current = !core_in_reset && !op_write_pending && !config_pending && !config_busy
                          && status_op == query_op;

  always_comb begin
    case (word)
      WORD_ID: begin
        read_value = UNIT_ID;
      end
      WORD_QUERY_OP: begin
        read_value = {29'd0, op_forward ? ahb_hwdata[2:0] : query_op};
      end
      WORD_STATUS: begin
        read_value = {28'd0, status_fill_error, status_busy, core_in_reset, config_current};
      end
      WORD_QUERY_COUNT: begin
        read_value = {16'd0, status_query_count};
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // response, two cycles for ERROR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (!ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
    end else if (selected && reject) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
    end else begin
      ahb_hresp <= 1'b0;
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (selected && !reject && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

  // write data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_write_pending <= 1'b0;
      query_op <= 3'b111;
    end else begin
      op_write_pending <= selected && !reject && ahb_hwrite && word == WORD_QUERY_OP;
      if (op_write_pending) begin
        query_op <= ahb_hwdata[2:0];
      end
    end
  end

  // Resend after either reset and after every write. The flag is on the
  // link reset, which a core reset also asserts.
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      config_pending <= 1'b1;
    end else if (op_write_pending) begin
      config_pending <= 1'b1;
    end else if (!config_busy) begin
      config_pending <= 1'b0;
    end
  end

  assign config_send = config_pending;

endmodule
