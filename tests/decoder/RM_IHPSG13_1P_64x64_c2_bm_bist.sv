// behavioural model of the 64 x 64 single-port macro, for simulation only
module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [64];
  logic [63:0] written;

  assign written = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);

  // a write with read enable also high passes the written word through
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= written;
      if (A_REN) begin
        A_DOUT <= written;
      end
    end else if (A_MEN && A_REN) begin
      A_DOUT <= memory[A_ADDR];
    end
  end

  // the wrapper ties these; anything else is a wiring fault
  always_ff @(posedge A_CLK) begin
    assert (A_DLY === 1'b1 && A_BIST_EN === 1'b0 && A_BM === '1);
  end

  logic unused_bist;
  assign unused_bist = ^{A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};

endmodule
