module stream_path
  import cyl_pkg::*;
(
  input  logic               link_clk,
  input  logic               pix_clk,
  input  logic               rst_link_n,
  input  logic               rst_pix_n,
  input  logic               link_enable,
  input  logic               pix_enable,
  input  logic               cfg_update,
  input  logic [PANEL_W-1:0] cfg_panel,
  input  logic [23:0]        cfg_fill,
  input  logic [1:0]         rt_pix_count,
  input  logic [47:0]        rt_pix_data,
  input  logic               rt_skip,
  input  logic [20:0]        rt_skip_count,
  input  logic               rt_frame_start,
  input  logic               cnt_clear_link,
  input  logic               cnt_clear_pix,
  output logic               ev_overflow,
  output logic [15:0]        cnt_overflow,
  output logic [9:0]         occupancy,
  output logic               aligned,
  output logic               line_strobe,
  output logic [23:0]        pnl_rgb,
  output logic               pnl_de,
  output logic               pnl_hs,
  output logic               pnl_vs,
  output logic               ev_underflow,
  output logic               ev_realign,
  output logic [15:0]        cnt_underflow,
  output logic [15:0]        cnt_realign
);

  // line buffer ports
  logic        lb_a_en;
  logic        lb_a_we;
  logic [8:0]  lb_a_addr;
  logic [63:0] lb_a_din;
  logic [63:0] lb_a_mask;
  logic        lb_b_en;
  logic        lb_b_we;
  logic [8:0]  lb_b_addr;
  logic [63:0] lb_b_din;
  logic [63:0] lb_b_mask;
  logic [63:0] lb_b_dout;

  // crossings between the packer and the unpacker
  logic [9:0]  wr_ptr_gray;
  logic [9:0]  rd_ptr_gray;
  logic [12:0] fs_ptr;
  logic        fs_toggle;
  logic        clr_req;
  logic        clr_ack;
  logic        realign_req;

  cyl_packer u_packer (
    .clk            (link_clk),
    .rst_n          (rst_link_n),
    .scan_en        (1'b0),
    .cfg_enable     (link_enable),
    .in_pix_count   (rt_pix_count),
    .in_pix_data    (rt_pix_data),
    .in_skip        (rt_skip),
    .in_skip_count  (rt_skip_count),
    .in_frame_start (rt_frame_start),
    .mem_en         (lb_a_en),
    .mem_we         (lb_a_we),
    .mem_addr       (lb_a_addr),
    .mem_din        (lb_a_din),
    .mem_mask       (lb_a_mask),
    .wr_ptr_gray    (wr_ptr_gray),
    .rd_ptr_gray    (rd_ptr_gray),
    .fs_ptr         (fs_ptr),
    .fs_toggle      (fs_toggle),
    .clr_req        (clr_req),
    .clr_ack        (clr_ack),
    .realign_req    (realign_req),
    .ev_overflow    (ev_overflow),
    .cnt_clear      (cnt_clear_link),
    .cnt_overflow   (cnt_overflow)
  );

  // two line-buffer macros, the low word in half 0
  for (genvar half = 0; half < 2; half++) begin : g_macro
    cyl_sram_dp512x32 u_lb (
      .a_clk  (link_clk),
      .a_en   (lb_a_en),
      .a_we   (lb_a_we),
      .a_addr (lb_a_addr),
      .a_din  (lb_a_din[32*half +: 32]),
      .a_mask (lb_a_mask[32*half +: 32]),
      .a_dout (),
      .b_clk  (pix_clk),
      .b_en   (lb_b_en),
      .b_we   (lb_b_we),
      .b_addr (lb_b_addr),
      .b_din  (lb_b_din[32*half +: 32]),
      .b_mask (lb_b_mask[32*half +: 32]),
      .b_dout (lb_b_dout[32*half +: 32])
    );
  end

  cyl_stream_out u_stream_out (
    .clk           (pix_clk),
    .rst_n         (rst_pix_n),
    .scan_en       (1'b0),
    .cfg_update    (cfg_update),
    .cfg_enable    (pix_enable),
    .cfg_panel     (cfg_panel),
    .cfg_fill      (cfg_fill),
    .mem_en        (lb_b_en),
    .mem_we        (lb_b_we),
    .mem_addr      (lb_b_addr),
    .mem_din       (lb_b_din),
    .mem_mask      (lb_b_mask),
    .mem_dout      (lb_b_dout),
    .wr_ptr_gray   (wr_ptr_gray),
    .rd_ptr_gray   (rd_ptr_gray),
    .fs_ptr        (fs_ptr),
    .fs_toggle     (fs_toggle),
    .clr_req       (clr_req),
    .clr_ack       (clr_ack),
    .realign_req   (realign_req),
    .occupancy     (occupancy),
    .aligned       (aligned),
    .line_strobe   (line_strobe),
    .pnl_rgb       (pnl_rgb),
    .pnl_de        (pnl_de),
    .pnl_hs        (pnl_hs),
    .pnl_vs        (pnl_vs),
    .ev_underflow  (ev_underflow),
    .ev_realign    (ev_realign),
    .cnt_clear     (cnt_clear_pix),
    .cnt_underflow (cnt_underflow),
    .cnt_realign   (cnt_realign)
  );

endmodule
