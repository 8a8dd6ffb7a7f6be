module cyllene_des
  import cyl_pkg::*;
#(
  parameter int NUM_VC = 2
) (
  input  logic        link_clk,
  input  logic        pix_clk,
  input  logic        hclk,
  input  logic        rst_n,

  input  logic [39:0] phy_data,
  input  logic        phy_valid,

  input  logic [95:0] fwd_in,
  output logic [95:0] fwd_out,

  output logic [23:0] pnl0_rgb,
  output logic        pnl0_de,
  output logic        pnl0_hs,
  output logic        pnl0_vs,
  output logic [23:0] pnl1_rgb,
  output logic        pnl1_de,
  output logic        pnl1_hs,
  output logic        pnl1_vs,

  output logic [23:0] pll_ffw,
  output logic        pll_ffw_upd,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);


  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic rst_link_n;
  logic rst_pix_n;
  logic rst_hclk_n;

  cyl_rst_sync u_rst_link (
    .clk        (link_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_link_n)
  );

  cyl_rst_sync u_rst_pix (
    .clk        (pix_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_pix_n)
  );

  cyl_rst_sync u_rst_hclk (
    .clk        (hclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_hclk_n)
  );

  // forwarding bus of the daisy-chain serializer
  cyl_fwd_pipe u_fwd_pipe (
    .clk     (link_clk),
    .rst_n   (rst_link_n),
    .fwd_in  (fwd_in),
    .fwd_out (fwd_out)
  );

  // configuration, link side
  logic                  cfg_link_req;
  logic                  cfg_link_ack;
  logic [CFG_LINK_W-1:0] cfg_link_shadow;
  logic [CFG_LINK_W-1:0] cfg_link;
  logic                  cfg_link_update;

  cyl_cfg_capture #(
    .WIDTH       (CFG_LINK_W),
    .RESET_VALUE (CFG_LINK_RESET)
  ) u_cfg_link (
    .clk       (link_clk),
    .rst_n     (rst_link_n),
    .req       (cfg_link_req),
    .shadow    (cfg_link_shadow),
    .ack       (cfg_link_ack),
    .cfg       (cfg_link),
    .cfg_update(cfg_link_update)
  );

  // configuration, pixel side
  logic                 cfg_pix_req;
  logic                 cfg_pix_ack;
  logic [CFG_PIX_W-1:0] cfg_pix_shadow;
  logic [CFG_PIX_W-1:0] cfg_pix;
  logic                 cfg_pix_update;

  cyl_cfg_capture #(
    .WIDTH       (CFG_PIX_W),
    .RESET_VALUE (CFG_PIX_RESET)
  ) u_cfg_pix (
    .clk       (pix_clk),
    .rst_n     (rst_pix_n),
    .req       (cfg_pix_req),
    .shadow    (cfg_pix_shadow),
    .ack       (cfg_pix_ack),
    .cfg       (cfg_pix),
    .cfg_update(cfg_pix_update)
  );

  logic [MAX_VC-1:0]   cfg_ctx_en;
  logic [4*MAX_VC-1:0] cfg_ctx_vc;
  logic [MAX_VC-1:0]   cfg_ctx_stream;
  logic [1:0]          cfg_link_stream_en;
  logic [11:0]         cfg_link_h_active [2];
  logic [11:0]         cfg_link_v_active [2];

  assign cfg_ctx_en         = cfg_link[CL_CTX_EN    +: MAX_VC];
  assign cfg_ctx_vc         = cfg_link[CL_CTX_VC    +: 4*MAX_VC];
  assign cfg_ctx_stream     = cfg_link[CL_CTX_STREAM+: MAX_VC];
  assign cfg_link_stream_en = cfg_link[CL_STREAM_EN +: 2];
  assign cfg_link_h_active[0] = cfg_link[CL_H_ACTIVE0 +: 12];
  assign cfg_link_v_active[0] = cfg_link[CL_V_ACTIVE0 +: 12];
  assign cfg_link_h_active[1] = cfg_link[CL_H_ACTIVE1 +: 12];
  assign cfg_link_v_active[1] = cfg_link[CL_V_ACTIVE1 +: 12];

  // link receive path
  logic        fe_valid;
  logic [39:0] fe_data;
  logic        fe_first;
  logic        fe_last;
  logic        fe_resync;
  logic        fe_abort;
  logic        stat_locked;
  logic        ev_lock_lost;
  logic        ev_lock_gained;
  logic        ev_discard;
  logic [15:0] cnt_lock_loss;
  logic [15:0] cnt_discard;
  logic        cnt_clear_link;

  cyl_rx_front u_rx_front (
    .clk            (link_clk),
    .rst_n          (rst_link_n),
    .phy_data       (phy_data),
    .phy_valid      (phy_valid),
    .fe_valid       (fe_valid),
    .fe_data        (fe_data),
    .fe_first       (fe_first),
    .fe_last        (fe_last),
    .fe_resync      (fe_resync),
    .fe_abort       (fe_abort),
    .stat_locked    (stat_locked),
    .ev_lock_lost   (ev_lock_lost),
    .ev_lock_gained (ev_lock_gained),
    .ev_discard     (ev_discard),
    .cnt_clear      (cnt_clear_link),
    .cnt_lock_loss  (cnt_lock_loss),
    .cnt_discard    (cnt_discard)
  );

  logic        dec_valid;
  logic [39:0] dec_data;
  logic        dec_first;
  logic        dec_last;
  logic        dec_resync;
  logic        dec_uncorr;
  logic        ev_uncorr;
  logic [15:0] cnt_cw_corrected;
  logic [15:0] cnt_cw_uncorr;

  cyl_rs_decoder u_rs_decoder (
    .clk              (link_clk),
    .rst_n            (rst_link_n),
    .scan_en          (scan_en),
    .fe_valid         (fe_valid),
    .fe_data          (fe_data),
    .fe_first         (fe_first),
    .fe_last          (fe_last),
    .fe_resync        (fe_resync),
    .fe_abort         (fe_abort),
    .dec_valid        (dec_valid),
    .dec_data         (dec_data),
    .dec_first        (dec_first),
    .dec_last         (dec_last),
    .dec_resync       (dec_resync),
    .dec_uncorr       (dec_uncorr),
    .ev_uncorr        (ev_uncorr),
    .cnt_clear        (cnt_clear_link),
    .cnt_cw_corrected (cnt_cw_corrected),
    .cnt_cw_uncorr    (cnt_cw_uncorr)
  );

  logic        ds_valid;
  logic [39:0] ds_data;
  logic        ds_first;
  logic        ds_last;
  logic        ds_resync;
  logic        ds_uncorr;

  cyl_descrambler u_descrambler (
    .clk        (link_clk),
    .rst_n      (rst_link_n),
    .in_valid   (dec_valid),
    .in_data    (dec_data),
    .in_first   (dec_first),
    .in_last    (dec_last),
    .in_resync  (dec_resync),
    .in_uncorr  (dec_uncorr),
    .out_valid  (ds_valid),
    .out_data   (ds_data),
    .out_first  (ds_first),
    .out_last   (ds_last),
    .out_resync (ds_resync),
    .out_uncorr (ds_uncorr)
  );

  // packets
  logic        pk_start;
  logic [3:0]  pk_vc;
  logic [3:0]  pk_type;
  logic [10:0] pk_len;
  logic [39:0] pk_data;
  logic [2:0]  pk_count;
  logic        pk_end;
  logic        pk_crc_ok;
  logic        pk_abort;
  logic        ev_pkt_err;
  logic [15:0] cnt_packets;
  logic [15:0] cnt_hdr_err;
  logic [15:0] cnt_crc_err;
  logic [15:0] cnt_ptr_err;

  cyl_pkt_parser u_pkt_parser (
    .clk         (link_clk),
    .rst_n       (rst_link_n),
    .in_valid    (ds_valid),
    .in_data     (ds_data),
    .in_first    (ds_first),
    .in_last     (ds_last),
    .in_resync   (ds_resync),
    .in_uncorr   (ds_uncorr),
    .pk_start    (pk_start),
    .pk_vc       (pk_vc),
    .pk_type     (pk_type),
    .pk_len      (pk_len),
    .pk_data     (pk_data),
    .pk_count    (pk_count),
    .pk_end      (pk_end),
    .pk_crc_ok   (pk_crc_ok),
    .pk_abort    (pk_abort),
    .ev_pkt_err  (ev_pkt_err),
    .cnt_clear   (cnt_clear_link),
    .cnt_packets (cnt_packets),
    .cnt_hdr_err (cnt_hdr_err),
    .cnt_crc_err (cnt_crc_err),
    .cnt_ptr_err (cnt_ptr_err)
  );

  // router to the two packers
  logic [1:0]  rt_pix_count [2];
  logic [47:0] rt_pix_data [2];
  logic        rt_skip [2];
  logic [20:0] rt_skip_count [2];
  logic        rt_frame_start [2];
  logic [16*NUM_VC-1:0] cnt_vc_packets;
  logic [15:0] cnt_unmapped;
  logic [15:0] cnt_pos_err;
  logic        ev_route_err;

  cyl_vc_router #(
    .NUM_VC (NUM_VC)
  ) u_vc_router (
    .clk             (link_clk),
    .rst_n           (rst_link_n),
    .cfg_update      (cfg_link_update),
    .cfg_ctx_en      (cfg_ctx_en[NUM_VC-1:0]),
    .cfg_ctx_vc      (cfg_ctx_vc[4*NUM_VC-1:0]),
    .cfg_ctx_stream  (cfg_ctx_stream[NUM_VC-1:0]),
    .cfg_stream_en   (cfg_link_stream_en),
    .cfg_h_active0   (cfg_link_h_active[0]),
    .cfg_v_active0   (cfg_link_v_active[0]),
    .cfg_h_active1   (cfg_link_h_active[1]),
    .cfg_v_active1   (cfg_link_v_active[1]),
    .pk_start        (pk_start),
    .pk_vc           (pk_vc),
    .pk_type         (pk_type),
    .pk_len          (pk_len),
    .pk_data         (pk_data),
    .pk_count        (pk_count),
    .pk_end          (pk_end),
    .pk_crc_ok       (pk_crc_ok),
    .pk_abort        (pk_abort),
    .rt0_pix_count   (rt_pix_count[0]),
    .rt0_pix_data    (rt_pix_data[0]),
    .rt0_skip        (rt_skip[0]),
    .rt0_skip_count  (rt_skip_count[0]),
    .rt0_frame_start (rt_frame_start[0]),
    .rt1_pix_count   (rt_pix_count[1]),
    .rt1_pix_data    (rt_pix_data[1]),
    .rt1_skip        (rt_skip[1]),
    .rt1_skip_count  (rt_skip_count[1]),
    .rt1_frame_start (rt_frame_start[1]),
    .ev_route_err    (ev_route_err),
    .cnt_clear       (cnt_clear_link),
    .cnt_vc_packets  (cnt_vc_packets),
    .cnt_unmapped    (cnt_unmapped),
    .cnt_pos_err     (cnt_pos_err)
  );

  // configuration, pixel side fields
  logic [1:0]  cfg_pix_stream_en;
  logic [PANEL_W-1:0] cfg_panel [2];
  logic [23:0] cfg_fill [2];
  logic        cfg_trk_en;
  logic        cfg_trk_master;
  logic [3:0]  cfg_trk_kp_shift;
  logic [3:0]  cfg_trk_ki_shift;
  logic [23:0] cfg_trk_nominal;
  logic [23:0] cfg_trk_ffw_min;
  logic [23:0] cfg_trk_ffw_max;

  assign cfg_pix_stream_en = cfg_pix[CP_STREAM_EN +: 2];
  assign cfg_panel[0]      = cfg_pix[CP_PANEL0 +: PANEL_W];
  assign cfg_panel[1]      = cfg_pix[CP_PANEL1 +: PANEL_W];
  assign cfg_fill[0]       = cfg_pix[CP_FILL0 +: 24];
  assign cfg_fill[1]       = cfg_pix[CP_FILL1 +: 24];
  assign cfg_trk_en        = cfg_pix[CP_TRK_EN];
  assign cfg_trk_master    = cfg_pix[CP_TRK_MASTER];
  assign cfg_trk_kp_shift  = cfg_pix[CP_TRK_KP +: 4];
  assign cfg_trk_ki_shift  = cfg_pix[CP_TRK_KI +: 4];
  assign cfg_trk_nominal   = cfg_pix[CP_TRK_NOMINAL +: 24];
  assign cfg_trk_ffw_min   = cfg_pix[CP_TRK_MIN +: 24];
  assign cfg_trk_ffw_max   = cfg_pix[CP_TRK_MAX +: 24];

  // per stream: packer, line buffer, unpacker and panel timing
  logic        ev_overflow [2];
  logic [15:0] cnt_overflow [2];
  logic        ev_underflow [2];
  logic        ev_realign [2];
  logic [15:0] cnt_underflow [2];
  logic [15:0] cnt_realign [2];
  logic [9:0]  occupancy [2];
  logic        stream_aligned [2];
  logic        line_strobe [2];
  logic        cnt_clear_pix;

  logic [23:0] pnl_rgb [2];
  logic        pnl_de [2];
  logic        pnl_hs [2];
  logic        pnl_vs [2];

  for (genvar s = 0; s < 2; s++) begin : g_stream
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
      .scan_en        (scan_en),
      .cfg_enable     (cfg_link_stream_en[s]),
      .in_pix_count   (rt_pix_count[s]),
      .in_pix_data    (rt_pix_data[s]),
      .in_skip        (rt_skip[s]),
      .in_skip_count  (rt_skip_count[s]),
      .in_frame_start (rt_frame_start[s]),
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
      .ev_overflow    (ev_overflow[s]),
      .cnt_clear      (cnt_clear_link),
      .cnt_overflow   (cnt_overflow[s])
    );

    // the low word holds bits 31:0 of each 64-bit line-buffer word
    cyl_sram_dp512x32 u_lb_lo (
      .a_clk  (link_clk),
      .a_en   (lb_a_en),
      .a_we   (lb_a_we),
      .a_addr (lb_a_addr),
      .a_din  (lb_a_din[31:0]),
      .a_mask (lb_a_mask[31:0]),
      .a_dout (),
      .b_clk  (pix_clk),
      .b_en   (lb_b_en),
      .b_we   (lb_b_we),
      .b_addr (lb_b_addr),
      .b_din  (lb_b_din[31:0]),
      .b_mask (lb_b_mask[31:0]),
      .b_dout (lb_b_dout[31:0])
    );

    cyl_sram_dp512x32 u_lb_hi (
      .a_clk  (link_clk),
      .a_en   (lb_a_en),
      .a_we   (lb_a_we),
      .a_addr (lb_a_addr),
      .a_din  (lb_a_din[63:32]),
      .a_mask (lb_a_mask[63:32]),
      .a_dout (),
      .b_clk  (pix_clk),
      .b_en   (lb_b_en),
      .b_we   (lb_b_we),
      .b_addr (lb_b_addr),
      .b_din  (lb_b_din[63:32]),
      .b_mask (lb_b_mask[63:32]),
      .b_dout (lb_b_dout[63:32])
    );

    cyl_stream_out u_stream_out (
      .clk            (pix_clk),
      .rst_n          (rst_pix_n),
      .scan_en        (scan_en),
      .cfg_update     (cfg_pix_update),
      .cfg_enable     (cfg_pix_stream_en[s]),
      .cfg_panel      (cfg_panel[s]),
      .cfg_fill       (cfg_fill[s]),
      .mem_en         (lb_b_en),
      .mem_we         (lb_b_we),
      .mem_addr       (lb_b_addr),
      .mem_din        (lb_b_din),
      .mem_mask       (lb_b_mask),
      .mem_dout       (lb_b_dout),
      .wr_ptr_gray    (wr_ptr_gray),
      .rd_ptr_gray    (rd_ptr_gray),
      .fs_ptr         (fs_ptr),
      .fs_toggle      (fs_toggle),
      .clr_req        (clr_req),
      .clr_ack        (clr_ack),
      .realign_req    (realign_req),
      .occupancy      (occupancy[s]),
      .aligned        (stream_aligned[s]),
      .line_strobe    (line_strobe[s]),
      .pnl_rgb        (pnl_rgb[s]),
      .pnl_de         (pnl_de[s]),
      .pnl_hs         (pnl_hs[s]),
      .pnl_vs         (pnl_vs[s]),
      .ev_underflow   (ev_underflow[s]),
      .ev_realign     (ev_realign[s]),
      .cnt_clear      (cnt_clear_pix),
      .cnt_underflow  (cnt_underflow[s]),
      .cnt_realign    (cnt_realign[s])
    );
  end

  assign pnl0_rgb = pnl_rgb[0];
  assign pnl0_de  = pnl_de[0];
  assign pnl0_hs  = pnl_hs[0];
  assign pnl0_vs  = pnl_vs[0];
  assign pnl1_rgb = pnl_rgb[1];
  assign pnl1_de  = pnl_de[1];
  assign pnl1_hs  = pnl_hs[1];
  assign pnl1_vs  = pnl_vs[1];

  // clock tracking on the master stream
  cyl_clk_track u_clk_track (
    .clk          (pix_clk),
    .rst_n        (rst_pix_n),
    .cfg_enable   (cfg_trk_en),
    .cfg_master   (cfg_trk_master),
    .cfg_kp_shift (cfg_trk_kp_shift),
    .cfg_ki_shift (cfg_trk_ki_shift),
    .cfg_nominal  (cfg_trk_nominal),
    .cfg_ffw_min  (cfg_trk_ffw_min),
    .cfg_ffw_max  (cfg_trk_ffw_max),
    .stream_en    (cfg_pix_stream_en),
    .occupancy0   (occupancy[0]),
    .occupancy1   (occupancy[1]),
    .aligned0     (stream_aligned[0]),
    .aligned1     (stream_aligned[1]),
    .line_strobe0 (line_strobe[0]),
    .line_strobe1 (line_strobe[1]),
    .pll_ffw      (pll_ffw),
    .pll_ffw_upd  (pll_ffw_upd)
  );

  // counter snapshots
  logic [CNT_LINK_W-1:0] cnt_link_live;
  logic [CNT_LINK_W-1:0] cnt_link_held;
  logic                  snap_link_req;
  logic                  snap_link_clear;
  logic                  snap_link_ack;
  logic [CNT_PIX_W-1:0]  cnt_pix_live;
  logic [CNT_PIX_W-1:0]  cnt_pix_held;
  logic                  snap_pix_req;
  logic                  snap_pix_clear;
  logic                  snap_pix_ack;

  logic [16*MAX_VC-1:0] cnt_vc_packets_all;

  assign cnt_vc_packets_all = {{(16*(MAX_VC-NUM_VC)){1'b0}}, cnt_vc_packets};

  assign cnt_link_live[16*CNT_LOCK_LOSS    +: 16] = cnt_lock_loss;
  assign cnt_link_live[16*CNT_DISCARD      +: 16] = cnt_discard;
  assign cnt_link_live[16*CNT_CW_CORRECTED +: 16] = cnt_cw_corrected;
  assign cnt_link_live[16*CNT_CW_UNCORR    +: 16] = cnt_cw_uncorr;
  assign cnt_link_live[16*CNT_PACKETS      +: 16] = cnt_packets;
  assign cnt_link_live[16*CNT_HDR_ERR      +: 16] = cnt_hdr_err;
  assign cnt_link_live[16*CNT_CRC_ERR      +: 16] = cnt_crc_err;
  assign cnt_link_live[16*CNT_PTR_ERR      +: 16] = cnt_ptr_err;
  assign cnt_link_live[16*CNT_UNMAPPED     +: 16] = cnt_unmapped;
  assign cnt_link_live[16*CNT_POS_ERR      +: 16] = cnt_pos_err;
  assign cnt_link_live[16*CNT_OVERFLOW0    +: 16] = cnt_overflow[0];
  assign cnt_link_live[16*CNT_OVERFLOW1    +: 16] = cnt_overflow[1];
  assign cnt_link_live[16*CNT_VC0          +: 16*MAX_VC] = cnt_vc_packets_all;

  assign cnt_pix_live[CNT_UNDERFLOW0 +: 16] = cnt_underflow[0];
  assign cnt_pix_live[CNT_UNDERFLOW1 +: 16] = cnt_underflow[1];
  assign cnt_pix_live[CNT_REALIGN0   +: 16] = cnt_realign[0];
  assign cnt_pix_live[CNT_REALIGN1   +: 16] = cnt_realign[1];
  assign cnt_pix_live[SNAP_FFW       +: 24] = pll_ffw;
  assign cnt_pix_live[SNAP_OCC0      +: 10] = occupancy[0];
  assign cnt_pix_live[SNAP_OCC1      +: 10] = occupancy[1];

  cyl_cnt_capture #(
    .WIDTH (CNT_LINK_W)
  ) u_snap_link (
    .clk       (link_clk),
    .rst_n     (rst_link_n),
    .req       (snap_link_req),
    .clear     (snap_link_clear),
    .live      (cnt_link_live),
    .ack       (snap_link_ack),
    .held      (cnt_link_held),
    .cnt_clear (cnt_clear_link)
  );

  cyl_cnt_capture #(
    .WIDTH (CNT_PIX_W)
  ) u_snap_pix (
    .clk       (pix_clk),
    .rst_n     (rst_pix_n),
    .req       (snap_pix_req),
    .clear     (snap_pix_clear),
    .live      (cnt_pix_live),
    .ack       (snap_pix_ack),
    .held      (cnt_pix_held),
    .cnt_clear (cnt_clear_pix)
  );

  // events and status towards the fabric clock
  logic [EV_LINK_N-1:0] ev_link;
  logic [EV_PIX_N-1:0]  ev_pix;
  logic [EV_LINK_N-1:0] ev_link_hclk;
  logic [EV_PIX_N-1:0]  ev_pix_hclk;
  logic [2:0]           status_hclk;

  assign ev_link = {
    ev_overflow[1],
    ev_overflow[0],
    ev_route_err,
    ev_pkt_err,
    ev_uncorr,
    ev_discard,
    ev_lock_gained,
    ev_lock_lost
  };

  assign ev_pix = {
    ev_realign[1],
    ev_realign[0],
    ev_underflow[1],
    ev_underflow[0]
  };

  for (genvar e = 0; e < EV_LINK_N; e++) begin : g_ev_link
    cyl_event_sync u_event_sync (
      .src_clk   (link_clk),
      .src_rst_n (rst_link_n),
      .src_event (ev_link[e]),
      .dst_clk   (hclk),
      .dst_rst_n (rst_hclk_n),
      .dst_event (ev_link_hclk[e])
    );
  end

  for (genvar e = 0; e < EV_PIX_N; e++) begin : g_ev_pix
    cyl_event_sync u_event_sync (
      .src_clk   (pix_clk),
      .src_rst_n (rst_pix_n),
      .src_event (ev_pix[e]),
      .dst_clk   (hclk),
      .dst_rst_n (rst_hclk_n),
      .dst_event (ev_pix_hclk[e])
    );
  end

  cyl_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (hclk),
    .rst_n (rst_hclk_n),
    .d     ({stream_aligned[1], stream_aligned[0], stat_locked}),
    .q     (status_hclk)
  );

  // control registers
  cyl_ahb_regs #(
    .NUM_VC (NUM_VC)
  ) u_ahb_regs (
    .clk             (hclk),
    .rst_n           (rst_hclk_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .cfg_link_shadow (cfg_link_shadow),
    .cfg_link_req    (cfg_link_req),
    .cfg_link_ack    (cfg_link_ack),
    .cfg_pix_shadow  (cfg_pix_shadow),
    .cfg_pix_req     (cfg_pix_req),
    .cfg_pix_ack     (cfg_pix_ack),
    .snap_link_req   (snap_link_req),
    .snap_link_clear (snap_link_clear),
    .snap_link_ack   (snap_link_ack),
    .cnt_link_held   (cnt_link_held),
    .snap_pix_req    (snap_pix_req),
    .snap_pix_clear  (snap_pix_clear),
    .snap_pix_ack    (snap_pix_ack),
    .cnt_pix_held    (cnt_pix_held),
    .ev_link         (ev_link_hclk),
    .ev_pix          (ev_pix_hclk),
    .status          (status_hclk)
  );

endmodule
