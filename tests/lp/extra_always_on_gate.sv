// clock gate held open, for the fault run
module extra_always_on_gate (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  assign GCLK = CLK;

endmodule

// the gate checker, bound as to the kit's gate
bind extra_always_on_gate clock_gate_checker u_gate_checker (
  .clk         (CLK),
  .gclk        (GCLK),
  .gate        (GATE),
  .test_enable (SCE),
  .link_clk    (cyllene_des_tb.link_clk),
  .pix_clk     (cyllene_des_tb.pix_clk),
  .rst_n       (cyllene_des_tb.rst_n),
  .link_word   (cyllene_des_tb.link_index),
  .hclk        (cyllene_des_tb.hclk),
  .hsel        (cyllene_des_tb.ahb_hsel),
  .haddr       (cyllene_des_tb.ahb_haddr),
  .htrans      (cyllene_des_tb.ahb_htrans),
  .hwrite      (cyllene_des_tb.ahb_hwrite),
  .hsize       (cyllene_des_tb.ahb_hsize),
  .hwdata      (cyllene_des_tb.ahb_hwdata),
  .hready      (cyllene_des_tb.ahb_hready),
  .hrdata      (cyllene_des_tb.ahb_hrdata)
);
