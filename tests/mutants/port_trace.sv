// every output of the design at every edge of its clock
module port_trace;

  int    file;
  string path;

  initial begin
    if (!$value$plusargs("trace=%s", path)) begin
      $fatal(1, "port_trace: no +trace=FILE");
    end
    file = $fopen(path, "w");
  end

  always @(posedge cyllene_des_tb.link_clk) begin
    $fdisplay(file, "link %t %h %h", $time, cyllene_des_tb.fwd_out, cyllene_des_tb.scan_out);
  end

  always @(posedge cyllene_des_tb.pix_clk) begin
    $fdisplay(file, "pix %t %h %b%b%b %h %b%b%b %h %b", $time, cyllene_des_tb.pnl0_rgb, cyllene_des_tb.pnl0_de,
              cyllene_des_tb.pnl0_hs, cyllene_des_tb.pnl0_vs, cyllene_des_tb.pnl1_rgb, cyllene_des_tb.pnl1_de,
              cyllene_des_tb.pnl1_hs, cyllene_des_tb.pnl1_vs, cyllene_des_tb.pll_ffw, cyllene_des_tb.pll_ffw_upd);
  end

  always @(posedge cyllene_des_tb.hclk) begin
    $fdisplay(file, "hclk %t %h %b %b %b", $time, cyllene_des_tb.ahb_hrdata, cyllene_des_tb.ahb_hreadyout,
              cyllene_des_tb.ahb_hresp, cyllene_des_tb.irq);
  end

endmodule

bind cyllene_des_tb port_trace u_port_trace ();
