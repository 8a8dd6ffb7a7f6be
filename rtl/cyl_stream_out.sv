module cyl_stream_out
  import cyl_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               cfg_update,
  input  logic               cfg_enable,
  input  logic [PANEL_W-1:0] cfg_panel,
  input  logic [23:0]        cfg_fill,
  output logic               mem_en,
  output logic               mem_we,
  output logic [8:0]         mem_addr,
  output logic [63:0]        mem_din,
  output logic [63:0]        mem_mask,
  input  logic [63:0]        mem_dout,
  input  logic [9:0]         wr_ptr_gray,
  output logic [9:0]         rd_ptr_gray,
  input  logic [12:0]        fs_ptr,
  input  logic               fs_toggle,
  output logic               clr_req,
  input  logic               clr_ack,
  input  logic               realign_req,
  output logic [9:0]         occupancy,
  output logic               aligned,
  output logic               line_strobe,
  output logic [23:0]        pnl_rgb,
  output logic               pnl_de,
  output logic               pnl_hs,
  output logic               pnl_vs,
  output logic               ev_underflow,
  output logic               ev_realign,
  input  logic               cnt_clear,
  output logic [15:0]        cnt_underflow,
  output logic [15:0]        cnt_realign
);

  // stream clock, stopped while the stream is disabled and its buffer released
  logic busy;
  logic gate_en;
  logic gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_en <= 1'b0;
    end else begin
      gate_en <= cfg_enable | busy;
    end
  end

  cyl_clkgate u_clkgate (
    .clk     (clk),
    .enable  (gate_en),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // unpacker to timing generator
  logic        pix_pop;
  logic        line_start;
  logic [2:0]  lines_to_end;
  logic        last_pixel;
  logic [11:0] h_active;
  logic [23:0] pix_rgb;
  logic        lost;
  logic        start_ready;
  logic        frame_continue;
  logic        frame_empty;
  logic        end_underflow;
  logic        seek;

  // fill writes and reads cover whole words
  assign mem_mask = '1;

  cyl_unpacker u_unpacker (
    .clk            (clk),
    .gclk           (gclk),
    .rst_n          (rst_n),
    .cfg_enable     (cfg_enable),
    .cfg_fill       (cfg_fill),
    .mem_en         (mem_en),
    .mem_we         (mem_we),
    .mem_addr       (mem_addr),
    .mem_din        (mem_din),
    .mem_dout       (mem_dout),
    .wr_ptr_gray    (wr_ptr_gray),
    .rd_ptr_gray    (rd_ptr_gray),
    .fs_ptr         (fs_ptr),
    .fs_toggle      (fs_toggle),
    .clr_req        (clr_req),
    .clr_ack        (clr_ack),
    .realign_req    (realign_req),
    .occupancy      (occupancy),
    .busy           (busy),
    .pix_pop        (pix_pop),
    .line_start     (line_start),
    .lines_to_end   (lines_to_end),
    .last_pixel     (last_pixel),
    .h_active       (h_active),
    .aligned        (aligned),
    .seek           (seek),
    .pix_rgb        (pix_rgb),
    .lost           (lost),
    .start_ready    (start_ready),
    .frame_continue (frame_continue),
    .frame_empty    (frame_empty),
    .end_underflow  (end_underflow),
    .ev_underflow   (ev_underflow),
    .cnt_clear      (cnt_clear),
    .cnt_underflow  (cnt_underflow)
  );

  cyl_panel_timing u_timing (
    .clk            (clk),
    .gclk           (gclk),
    .rst_n          (rst_n),
    .cfg_update     (cfg_update),
    .cfg_enable     (cfg_enable),
    .cfg_panel      (cfg_panel),
    .start_ready    (start_ready),
    .frame_continue (frame_continue),
    .frame_empty    (frame_empty),
    .end_underflow  (end_underflow),
    .lost           (lost),
    .pix_rgb        (pix_rgb),
    .pix_pop        (pix_pop),
    .line_start     (line_start),
    .lines_to_end   (lines_to_end),
    .last_pixel     (last_pixel),
    .h_active       (h_active),
    .aligned        (aligned),
    .seek           (seek),
    .line_strobe    (line_strobe),
    .pnl_rgb        (pnl_rgb),
    .pnl_de         (pnl_de),
    .pnl_hs         (pnl_hs),
    .pnl_vs         (pnl_vs),
    .ev_realign     (ev_realign),
    .cnt_clear      (cnt_clear),
    .cnt_realign    (cnt_realign)
  );

endmodule
