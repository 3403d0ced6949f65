// Toggle handshake with held data

module mgu_cfg_handshake #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  // sending domain
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_send,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_busy,

  // receiving domain
  input  logic             dest_clk,
  input  logic             dest_rst_n,
  output logic [WIDTH-1:0] dest_data
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held;

  // Both ends are level based: a transfer is open while the request and
  // the acknowledge differ. Either end can leave reset first, and an open
  // request is still taken once the other end is released.
  assign source_busy = request != acknowledge_seen;

  // send and hold
  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (source_send && !source_busy) begin
      request <= !request;
    end
  end

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      held <= RESET_VALUE;
    end else if (source_send && !source_busy) begin
      held <= source_data;
    end
  end

  mgu_sync u_acknowledge_sync (
    .clk      (source_clk),
    .rst_n    (source_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // receive: held is stable for two cycles before the request is seen
  mgu_sync u_request_sync (
    .clk      (dest_clk),
    .rst_n    (dest_rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      acknowledge <= 1'b0;
      dest_data <= RESET_VALUE;
    end else if (request_seen != acknowledge) begin
      acknowledge <= !acknowledge;
      dest_data <= held;
    end
  end

endmodule
