module cyl_fwd_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] fwd_in,
  output logic [95:0] fwd_out
);

  // stage a sits at the west pins, stage b at the east pins
  logic [95:0] stage_a;
  logic [95:0] stage_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a <= '0;
      stage_b <= '0;
    end else begin
      stage_a <= fwd_in;
      stage_b <= stage_a;
    end
  end

  assign fwd_out = stage_b;

endmodule
