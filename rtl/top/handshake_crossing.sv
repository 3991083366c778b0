// Four-phase request and acknowledge crossing of an event from one clock domain to another.
module handshake_crossing (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_event,
  output logic src_busy,
  input  logic dst_clk,
  input  logic dst_rst_n,
  input  logic dst_ready,
  output logic dst_event,
  output logic dst_request
);

  logic request;
  logic request_pending;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic launch;

  // SOURCE HALF
  sync_2flop u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign launch = (request_pending | src_event) & !request & !acknowledge_sync;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
      request_pending <= 1'b0;
    end else begin
      request_pending <= (request_pending | src_event) & !launch;
      if (launch) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  assign src_busy = request_pending | request | acknowledge_sync;

  // DESTINATION HALF
  sync_2flop u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Gate with the clear as well: the synchronizer still shows a request in the
  // cycle in which a reset arrives, and that request must not be taken.
  assign dst_event = request_sync & !acknowledge & dst_ready & dst_rst_n;
  assign dst_request = request_sync & !acknowledge;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
    end else if (dst_event) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
