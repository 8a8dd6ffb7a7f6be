module cyl_cnt_capture #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req,
  input  logic             clear,
  input  logic [WIDTH-1:0] live,
  output logic             ack,
  output logic [WIDTH-1:0] held,
  output logic             cnt_clear
);

  logic req_sync;
  logic req_seen;
  logic request;
  logic capture;

  cyl_sync #(
    .WIDTH (1)
  ) u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign request = req_sync ^ req_seen;

  // capture and clear act on the same edge, one cycle after the request is seen.
  // the counters load 1 instead of 0 for an event in that cycle, so no event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen  <= 1'b0;
      capture   <= 1'b0;
      cnt_clear <= 1'b0;
      held      <= '0;
      ack       <= 1'b0;
    end else begin
      req_seen  <= req_sync;
      capture   <= request;
      cnt_clear <= request & clear;
      if (capture) begin
        held <= live;
        ack  <= req_seen;
      end
    end
  end

endmodule
