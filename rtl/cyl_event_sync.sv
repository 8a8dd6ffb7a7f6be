module cyl_event_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_event,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_event
);

  logic src_req;
  logic src_pending;
  logic src_ack_sync;
  logic src_busy;
  logic src_send;
  logic dst_req_sync;
  logic dst_ack;

  // source side, one toggle per round trip
  cyl_sync #(
    .WIDTH (1)
  ) u_sync_ack (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_ack),
    .q     (src_ack_sync)
  );

  // events that come during a round trip wait as one pending event
  assign src_busy = src_req ^ src_ack_sync;
  assign src_send = !src_busy && (src_pending || src_event);

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_req     <= 1'b0;
      src_pending <= 1'b0;
    end else begin
      src_req     <= src_req ^ src_send;
      src_pending <= (src_pending || src_event) && !src_send;
    end
  end

  // destination side
  cyl_sync #(
    .WIDTH (1)
  ) u_sync_toggle (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_req),
    .q     (dst_req_sync)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_ack <= 1'b0;
    end else begin
      dst_ack <= dst_req_sync;
    end
  end

  assign dst_event = dst_req_sync ^ dst_ack;

endmodule
