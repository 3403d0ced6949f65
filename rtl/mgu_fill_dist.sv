// Page-fill distributor

module mgu_fill_dist
  import mgu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // page fill pins
  input  logic [255:0]            fill_tdata,
  input  logic [19:0]             fill_tuser,
  input  logic                    fill_tlast,
  input  logic                    fill_tvalid,
  output logic                    fill_tready,

  // page owner
  input  logic [1:0]              half_free,
  output logic                    fill_start,
  output logic                    fill_start_half,
  output logic                    fill_done,
  output logic [SEG_W-1:0]        fill_done_seg,

  // sticky status
  output logic                    fill_error,

  // fill bus to the banks
  output logic [SLICES-1:0]       bank_fill_valid,
  output logic [ADDR_W-1:0]       bank_fill_addr,
  output logic [SLICES-1:0][63:0] bank_fill_data
);

  localparam logic [9:0] LAST_BEAT = 10'd1023;

  logic [255:0]     pin_data;
  logic [SEG_W-1:0] pin_user;
  logic             pin_last;
  logic             pin_offered;
  logic             pin_taken;
  logic [9:0]       pin_index;

  logic             accept;
  logic [9:0]       accept_count;
  logic             active;
  logic             start;
  logic             final_accept;
  logic [SEG_W-1:0] segment;

  logic             bus_valid;
  logic [9:0]       bus_index;
  logic             bus_half;
  logic [SEG_W-1:0] bus_segment;
  logic [255:0]     bus_data;
  logic             bus_final;

  // Pin register, loaded every cycle. A beat that is offered but not taken
  // is held by the producer, so its segment number can be read here before
  // the ready rises, and no path runs from fill_tuser to fill_tready.
  always_ff @(posedge clk) begin
    pin_data <= fill_tdata;
    pin_user <= fill_tuser;
    pin_last <= fill_tlast;
    pin_index <= accept_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_offered <= 1'b0;
      pin_taken <= 1'b0;
    end else begin
      pin_offered <= fill_tvalid;
      pin_taken <= accept;
    end
  end

  // open a segment once its half is free
  assign accept = fill_tvalid && fill_tready;
  assign final_accept = accept && accept_count == LAST_BEAT;
  assign start = !active && pin_offered && !pin_taken && half_free[pin_user[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      fill_tready <= 1'b0;
      accept_count <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        fill_tready <= 1'b1;
      end else if (final_accept) begin
        active <= 1'b0;
        fill_tready <= 1'b0;
      end
      if (accept) begin
        accept_count <= accept_count + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      segment <= pin_user;
    end
  end

  // check the segment length
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_error <= 1'b0;
    end else if (pin_taken && (pin_last != (pin_index == LAST_BEAT))) begin
      fill_error <= 1'b1;
    end
  end

  // bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_final <= 1'b0;
    end else begin
      bus_valid <= pin_taken;
      bus_final <= pin_taken && pin_index == LAST_BEAT;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_taken) begin
      bus_index <= pin_index;
      bus_half <= segment[0];
      bus_segment <= segment;
      bus_data <= pin_data;
    end
  end

  // Beat k holds rows 4k to 4k+3, which sit in banks 0-3 for even k and
  // banks 4-7 for odd k, all at entry k/2.
  assign bank_fill_addr = {bus_half, bus_index[9:1]};

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_bank
    assign bank_fill_valid[slice] = bus_valid && bus_index[0] == 1'(slice / 4);
    assign bank_fill_data[slice] = bus_data[64*(slice%4) +: 64];
  end

  // Report the segment a cycle after its last word left, when the bank has
  // registered it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_start <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      fill_start <= start;
      fill_done <= bus_final;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fill_start_half <= pin_user[0];
    end
    if (bus_final) begin
      fill_done_seg <= bus_segment;
    end
  end

endmodule
