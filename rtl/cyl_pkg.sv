package cyl_pkg;

  // router contexts the register map reserves room for
  localparam int MAX_VC = 8;

  // link-side configuration fields
  localparam int CL_CTX_EN     = 0;
  localparam int CL_CTX_VC     = CL_CTX_EN + MAX_VC;
  localparam int CL_CTX_STREAM = CL_CTX_VC + 4 * MAX_VC;
  localparam int CL_STREAM_EN  = CL_CTX_STREAM + MAX_VC;
  localparam int CL_H_ACTIVE0  = CL_STREAM_EN + 2;
  localparam int CL_V_ACTIVE0  = CL_H_ACTIVE0 + 12;
  localparam int CL_H_ACTIVE1  = CL_V_ACTIVE0 + 12;
  localparam int CL_V_ACTIVE1  = CL_H_ACTIVE1 + 12;
  localparam int CFG_LINK_W    = CL_V_ACTIVE1 + 12;

  // panel timing fields, one set per stream
  localparam int P_H_ACTIVE = 0;
  localparam int P_H_FRONT  = 12;
  localparam int P_H_SYNC   = 24;
  localparam int P_H_BACK   = 36;
  localparam int P_V_ACTIVE = 48;
  localparam int P_V_FRONT  = 60;
  localparam int P_V_SYNC   = 72;
  localparam int P_V_BACK   = 84;
  localparam int P_HS_POL   = 96;
  localparam int P_VS_POL   = 97;
  localparam int PANEL_W    = 98;

  // pixel-side configuration fields
  localparam int CP_STREAM_EN   = 0;
  localparam int CP_PANEL0      = CP_STREAM_EN + 2;
  localparam int CP_PANEL1      = CP_PANEL0 + PANEL_W;
  localparam int CP_FILL0       = CP_PANEL1 + PANEL_W;
  localparam int CP_FILL1       = CP_FILL0 + 24;
  localparam int CP_TRK_EN      = CP_FILL1 + 24;
  localparam int CP_TRK_MASTER  = CP_TRK_EN + 1;
  localparam int CP_TRK_KP      = CP_TRK_MASTER + 1;
  localparam int CP_TRK_KI      = CP_TRK_KP + 4;
  localparam int CP_TRK_NOMINAL = CP_TRK_KI + 4;
  localparam int CP_TRK_MIN     = CP_TRK_NOMINAL + 24;
  localparam int CP_TRK_MAX     = CP_TRK_MIN + 24;
  localparam int CFG_PIX_W      = CP_TRK_MAX + 24;

  // reset values: 1920 x 720 panel, 2080 x 750 total
  localparam logic [11:0] RST_H_ACTIVE = 12'd1920;
  localparam logic [11:0] RST_H_FRONT  = 12'd48;
  localparam logic [11:0] RST_H_SYNC   = 12'd32;
  localparam logic [11:0] RST_H_BACK   = 12'd80;
  localparam logic [11:0] RST_V_ACTIVE = 12'd720;
  localparam logic [11:0] RST_V_FRONT  = 12'd10;
  localparam logic [11:0] RST_V_SYNC   = 12'd5;
  localparam logic [11:0] RST_V_BACK   = 12'd15;

  // clock tracking reset values: 24 MHz reference, integer part 3, 93.6 MHz nominal
  localparam logic [3:0]  RST_TRK_KP      = 4'd11;
  localparam logic [3:0]  RST_TRK_KI      = 4'd12;
  localparam logic [23:0] RST_TRK_NOMINAL = 24'd15099494;
  localparam logic [23:0] RST_TRK_MIN     = 24'd15034063;
  localparam logic [23:0] RST_TRK_MAX     = 24'd15164925;

  localparam logic [PANEL_W-1:0] RST_PANEL = {
    1'b1,
    1'b1,
    RST_V_BACK,
    RST_V_SYNC,
    RST_V_FRONT,
    RST_V_ACTIVE,
    RST_H_BACK,
    RST_H_SYNC,
    RST_H_FRONT,
    RST_H_ACTIVE
  };

  localparam logic [CFG_LINK_W-1:0] CFG_LINK_RESET = {
    RST_V_ACTIVE,
    RST_H_ACTIVE,
    RST_V_ACTIVE,
    RST_H_ACTIVE,
    2'b00,
    {MAX_VC{1'b0}},
    {(4 * MAX_VC){1'b0}},
    {MAX_VC{1'b0}}
  };

  localparam logic [CFG_PIX_W-1:0] CFG_PIX_RESET = {
    RST_TRK_MAX,
    RST_TRK_MIN,
    RST_TRK_NOMINAL,
    RST_TRK_KI,
    RST_TRK_KP,
    1'b0,
    1'b0,
    24'h000000,
    24'h000000,
    RST_PANEL,
    RST_PANEL,
    2'b00
  };

  // counter snapshot layout, 16 bits a counter from bit 0 upwards
  localparam int CNT_LOCK_LOSS    = 0;
  localparam int CNT_DISCARD      = 1;
  localparam int CNT_CW_CORRECTED = 2;
  localparam int CNT_CW_UNCORR    = 3;
  localparam int CNT_PACKETS      = 4;
  localparam int CNT_HDR_ERR      = 5;
  localparam int CNT_CRC_ERR      = 6;
  localparam int CNT_PTR_ERR      = 7;
  localparam int CNT_UNMAPPED     = 8;
  localparam int CNT_POS_ERR      = 9;
  localparam int CNT_OVERFLOW0    = 10;
  localparam int CNT_OVERFLOW1    = 11;
  localparam int CNT_VC0          = 12;
  localparam int CNT_LINK_W       = 16 * (CNT_VC0 + MAX_VC);

  // pixel-side snapshot: four counters, then the FFW and both occupancies
  localparam int CNT_UNDERFLOW0 = 0;
  localparam int CNT_UNDERFLOW1 = 16;
  localparam int CNT_REALIGN0   = 32;
  localparam int CNT_REALIGN1   = 48;
  localparam int SNAP_FFW       = 64;
  localparam int SNAP_OCC0      = 88;
  localparam int SNAP_OCC1      = 98;
  localparam int CNT_PIX_W      = 108;

  // events towards the interrupt status
  localparam int EV_LINK_N = 8;
  localparam int EV_PIX_N  = 4;

endpackage
