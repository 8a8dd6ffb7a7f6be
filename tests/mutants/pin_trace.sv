// the pins of every SRAM macro and clock gate at every edge of their clocks, one file each
module pin_trace_single (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [5:0]  A_ADDR,
  input logic [63:0] A_DIN,
  input logic [63:0] A_DOUT
);

  int    file;
  string path;

  initial begin
    if ($value$plusargs("pins=%s", path)) begin
      file = $fopen({path, ".", $sformatf("%m")}, "w");
    end
  end

  always @(posedge A_CLK) begin
    if (file != 0) begin
      $fdisplay(file, "%t %b%b%b %h %h %h", $time, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DOUT);
    end
  end

endmodule

module pin_trace_dual (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [8:0]  A_ADDR,
  input logic [31:0] A_DIN,
  input logic        B_CLK,
  input logic        B_MEN,
  input logic        B_WEN,
  input logic        B_REN,
  input logic [8:0]  B_ADDR,
  input logic [31:0] B_DIN,
  input logic [31:0] B_DOUT
);

  int    file_a;
  int    file_b;
  string path;

  initial begin
    if ($value$plusargs("pins=%s", path)) begin
      file_a = $fopen({path, ".", $sformatf("%m"), ".A"}, "w");
      file_b = $fopen({path, ".", $sformatf("%m"), ".B"}, "w");
    end
  end

  always @(posedge A_CLK) begin
    if (file_a != 0) begin
      $fdisplay(file_a, "%t %b%b%b %h %h", $time, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN);
    end
  end

  always @(posedge B_CLK) begin
    if (file_b != 0) begin
      $fdisplay(file_b, "%t %b%b%b %h %h %h", $time, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_DOUT);
    end
  end

endmodule

module pin_trace_gate (
  input logic CLK,
  input logic GATE,
  input logic SCE
);

  int    file;
  string path;

  initial begin
    if ($value$plusargs("pins=%s", path)) begin
      file = $fopen({path, ".", $sformatf("%m")}, "w");
    end
  end

  always @(posedge CLK) begin
    if (file != 0) begin
      $fdisplay(file, "%t %b%b", $time, GATE, SCE);
    end
  end

endmodule

bind RM_IHPSG13_1P_64x64_c2_bm_bist pin_trace_single u_pin_trace (.*);
bind RM_IHPSG13_2P_512x32_c2_bm_bist pin_trace_dual u_pin_trace (.*);
bind sg13g2_slgcp_1 pin_trace_gate u_pin_trace (.*);
