module cyl_descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [39:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_resync,
  input  logic        in_uncorr,
  output logic        out_valid,
  output logic [39:0] out_data,
  output logic        out_first,
  output logic        out_last,
  output logic        out_resync,
  output logic        out_uncorr
);

  // the 58 codeword bits before this word, oldest in bit 57
  logic [57:0] history;
  logic [97:0] window;

  assign window = {history, in_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (in_valid) begin
      history <= window[57:0];
    end
  end

  // out(n) = in(n) ^ in(n-39) ^ in(n-58), with in_data[39] first on the wire
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_data   <= '0;
      out_first  <= 1'b0;
      out_last   <= 1'b0;
      out_resync <= 1'b0;
      out_uncorr <= 1'b0;
    end else begin
      out_valid  <= in_valid;
      out_data   <= in_data ^ window[78:39] ^ window[97:58];
      out_first  <= in_first;
      out_last   <= in_last;
      out_resync <= in_resync;
      out_uncorr <= in_uncorr;
    end
  end

endmodule
