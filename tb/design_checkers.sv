// kit cells keep their instance names where the design is flattened, so the checkers bind to them

bind RM_IHPSG13_1P_64x64_c2_bm_bist buffer_schedule_checker u_schedule_checker (
  .clk          (A_CLK),
  .rst_n        (cyllene_des_tb.rst_n),
  .mem_enable   (A_MEN),
  .write_enable (A_WEN),
  .read_enable  (A_REN),
  .address      (A_ADDR)
);

bind sg13g2_slgcp_1 clock_gate_checker u_gate_checker (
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

bind cyllene_des_tb checker_census u_checker_census ();
