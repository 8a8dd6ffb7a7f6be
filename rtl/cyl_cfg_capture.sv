module cyl_cfg_capture #(
  parameter int                 WIDTH       = 1,
  parameter logic [WIDTH-1:0]   RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req,
  input  logic [WIDTH-1:0] shadow,
  output logic             ack,
  output logic [WIDTH-1:0] cfg,
  output logic             cfg_update
);

  logic req_sync;
  logic req_seen;
  logic take;

  cyl_sync #(
    .WIDTH (1)
  ) u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign take = req_sync ^ req_seen;

  // the shadow is held until ack returns, so it is stable here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen   <= 1'b0;
      cfg        <= RESET_VALUE;
      cfg_update <= 1'b0;
    end else begin
      req_seen   <= req_sync;
      cfg_update <= take;
      if (take) begin
        cfg <= shadow;
      end
    end
  end

  assign ack = req_seen;

endmodule
