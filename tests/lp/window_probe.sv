// The bench is locked, so the times of the steady-state window come from this probe bound into it.
// Each line is printed as soon as it is known, ahead of the bench's verdict, which must stay last.
module lp_window_probe (
  input logic link_clk,
  input logic phy_valid,
  input int   link_index,
  input int   link_count,
  input logic pnl0_de,
  input logic pnl1_de
);

  realtime last_word;
  logic    shown[2];
  logic    word_seen;
  logic    words_done;

  initial begin
    shown = '{1'b0, 1'b0};
    word_seen = 1'b0;
    words_done = 1'b0;
  end

  always @(posedge pnl0_de) begin
    if (!shown[0]) begin
      $display("window: stream 0 first pixel %0.3f ns", $realtime);
      shown[0] = 1'b1;
    end
  end

  always @(posedge pnl1_de) begin
    if (!shown[1]) begin
      $display("window: stream 1 first pixel %0.3f ns", $realtime);
      shown[1] = 1'b1;
    end
  end

  // the design takes a link word at the rising edge after the bench drives it
  always @(posedge link_clk) begin
    if (phy_valid === 1'b1) begin
      last_word = $realtime;
      word_seen = 1'b1;
    end
    if (!words_done && word_seen && link_count > 0 && link_index >= link_count) begin
      $display("window: last link word %0.3f ns, word %0d of %0d", last_word, link_index, link_count);
      words_done = 1'b1;
    end
  end

endmodule

bind cyllene_des_tb lp_window_probe u_window_probe (
  .link_clk   (link_clk),
  .phy_valid  (phy_valid),
  .link_index (link_index),
  .link_count (link_count),
  .pnl0_de    (pnl0_de),
  .pnl1_de    (pnl1_de)
);
