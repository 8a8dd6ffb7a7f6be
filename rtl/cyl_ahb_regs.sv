module cyl_ahb_regs #(
  parameter int NUM_VC = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           ahb_hsel,
  input  logic [11:0]                    ahb_haddr,
  input  logic [1:0]                     ahb_htrans,
  input  logic                           ahb_hwrite,
  input  logic [2:0]                     ahb_hsize,
  input  logic [31:0]                    ahb_hwdata,
  input  logic                           ahb_hready,
  output logic [31:0]                    ahb_hrdata,
  output logic                           ahb_hreadyout,
  output logic                           ahb_hresp,
  output logic                           irq,

  output logic [cyl_pkg::CFG_LINK_W-1:0] cfg_link_shadow,
  output logic                           cfg_link_req,
  input  logic                           cfg_link_ack,
  output logic [cyl_pkg::CFG_PIX_W-1:0]  cfg_pix_shadow,
  output logic                           cfg_pix_req,
  input  logic                           cfg_pix_ack,

  output logic                           snap_link_req,
  output logic                           snap_link_clear,
  input  logic                           snap_link_ack,
  input  logic [cyl_pkg::CNT_LINK_W-1:0] cnt_link_held,
  output logic                           snap_pix_req,
  output logic                           snap_pix_clear,
  input  logic                           snap_pix_ack,
  input  logic [cyl_pkg::CNT_PIX_W-1:0]  cnt_pix_held,

  input  logic [cyl_pkg::EV_LINK_N-1:0]  ev_link,
  input  logic [cyl_pkg::EV_PIX_N-1:0]   ev_pix,
  input  logic [2:0]                     status
);

  import cyl_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h43590100;
  localparam int          IRQ_N    = EV_LINK_N + EV_PIX_N;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  // word addresses
  localparam logic [9:0] WORD_ID         = 10'h000;
  localparam logic [9:0] WORD_APPLY      = 10'h001;
  localparam logic [9:0] WORD_SNAP       = 10'h002;
  localparam logic [9:0] WORD_STATUS     = 10'h003;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h004;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] WORD_CONTEXTS   = 10'h006;
  localparam logic [9:0] WORD_STREAM_EN  = 10'h008;
  localparam logic [9:0] WORD_CTX0       = 10'h010;
  localparam logic [9:0] WORD_STREAM0    = 10'h020;
  localparam logic [9:0] WORD_STREAM1    = 10'h030;
  localparam logic [9:0] WORD_TRK        = 10'h040;
  localparam logic [9:0] WORD_CNT_LINK   = 10'h080;
  localparam logic [9:0] WORD_CNT_PIX    = 10'h0A0;

  // staging words, in address order
  localparam int STAGE_STREAM_EN = 0;
  localparam int STAGE_CTX0      = 1;
  localparam int STAGE_STREAM0   = STAGE_CTX0 + MAX_VC;
  localparam int STAGE_STREAM1   = STAGE_STREAM0 + 6;
  localparam int STAGE_TRK       = STAGE_STREAM1 + 6;
  localparam int NUM_STAGE       = STAGE_TRK + 4;

  // link-side counters that exist at this number of contexts
  localparam int LINK_COUNTERS = CNT_VC0 + NUM_VC;
  localparam int PIX_WORDS     = 7;

  function automatic logic [9:0] stage_word(input int index);
    if (index >= STAGE_TRK) begin
      stage_word = WORD_TRK + 10'(index - STAGE_TRK);
    end else if (index >= STAGE_STREAM1) begin
      stage_word = WORD_STREAM1 + 10'(index - STAGE_STREAM1);
    end else if (index >= STAGE_STREAM0) begin
      stage_word = WORD_STREAM0 + 10'(index - STAGE_STREAM0);
    end else if (index >= STAGE_CTX0) begin
      stage_word = WORD_CTX0 + 10'(index - STAGE_CTX0);
    end else begin
      stage_word = WORD_STREAM_EN;
    end
  endfunction

  function automatic logic [31:0] stream_mask(input int word);
    case (word)
      4:       stream_mask = 32'h0000_0003;
      5:       stream_mask = 32'h00FF_FFFF;
      default: stream_mask = 32'h0FFF_0FFF;
    endcase
  endfunction

  function automatic logic [31:0] stream_reset(input int word);
    case (word)
      0:       stream_reset = {4'h0, RST_H_FRONT, 4'h0, RST_H_ACTIVE};
      1:       stream_reset = {4'h0, RST_H_BACK, 4'h0, RST_H_SYNC};
      2:       stream_reset = {4'h0, RST_V_FRONT, 4'h0, RST_V_ACTIVE};
      3:       stream_reset = {4'h0, RST_V_BACK, 4'h0, RST_V_SYNC};
      4:       stream_reset = 32'h0000_0003;
      default: stream_reset = 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] stage_mask(input int index);
    if (index >= STAGE_TRK + 1) begin
      stage_mask = 32'h00FF_FFFF;
    end else if (index == STAGE_TRK) begin
      stage_mask = 32'h0000_FF11;
    end else if (index >= STAGE_STREAM1) begin
      stage_mask = stream_mask(index - STAGE_STREAM1);
    end else if (index >= STAGE_STREAM0) begin
      stage_mask = stream_mask(index - STAGE_STREAM0);
    end else if (index >= STAGE_CTX0 + NUM_VC) begin
      stage_mask = 32'h0000_0000;
    end else if (index >= STAGE_CTX0) begin
      stage_mask = 32'h0000_01F1;
    end else begin
      stage_mask = 32'h0000_0003;
    end
  endfunction

  function automatic logic [31:0] stage_reset(input int index);
    if (index == STAGE_TRK + 3) begin
      stage_reset = {8'h00, RST_TRK_MAX};
    end else if (index == STAGE_TRK + 2) begin
      stage_reset = {8'h00, RST_TRK_MIN};
    end else if (index == STAGE_TRK + 1) begin
      stage_reset = {8'h00, RST_TRK_NOMINAL};
    end else if (index == STAGE_TRK) begin
      stage_reset = {16'h0000, RST_TRK_KI, RST_TRK_KP, 8'h00};
    end else if (index >= STAGE_STREAM1) begin
      stage_reset = stream_reset(index - STAGE_STREAM1);
    end else if (index >= STAGE_STREAM0) begin
      stage_reset = stream_reset(index - STAGE_STREAM0);
    end else begin
      stage_reset = 32'h0000_0000;
    end
  endfunction

  // address phase, decoded from the ports
  logic       access;
  logic       read_access;
  logic       write_access;
  logic [9:0] address_word;
  logic [3:0] address_lanes;

  assign access       = ahb_hsel && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ) && ahb_hready;
  assign read_access  = access && !ahb_hwrite;
  assign write_access = access && ahb_hwrite;
  assign address_word = ahb_haddr[11:2];

  always_comb begin
    case (ahb_hsize)
      3'd0:    address_lanes = 4'b0001 << ahb_haddr[1:0];
      3'd1:    address_lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: address_lanes = 4'b1111;
    endcase
  end

  // data phase of a write
  logic        write_valid;
  logic [9:0]  write_word;
  logic [3:0]  write_lanes;
  logic [31:0] write_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_word  <= '0;
      write_lanes <= '0;
    end else begin
      write_valid <= write_access;
      if (write_access) begin
        write_word  <= address_word;
        write_lanes <= address_lanes;
      end
    end
  end

  assign write_mask = {{8{write_lanes[3]}}, {8{write_lanes[2]}}, {8{write_lanes[1]}}, {8{write_lanes[0]}}};

  // control bits are all in byte lane 0
  logic       control_write;
  logic [2:0] control_data;

  assign control_write = write_valid && write_lanes[0];
  assign control_data  = ahb_hwdata[2:0];

  // staging registers
  logic [NUM_STAGE-1:0][31:0] stage;
  logic [NUM_STAGE-1:0][31:0] stage_next;

  for (genvar k = 0; k < NUM_STAGE; k++) begin : g_stage
    logic        hit;
    logic [31:0] merged;

    assign hit    = write_valid && write_word == stage_word(k);
    assign merged = (stage[k] & ~write_mask) | (ahb_hwdata & write_mask);

    assign stage_next[k] = hit ? merged & stage_mask(k) : stage[k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage[k] <= stage_reset(k);
      end else begin
        stage[k] <= stage_next[k];
      end
    end
  end

  // staging words as the link-side configuration
  logic [CFG_LINK_W-1:0] link_stage;

  always_comb begin
    link_stage = '0;
    for (int i = 0; i < MAX_VC; i++) begin
      link_stage[CL_CTX_EN + i]          = stage[STAGE_CTX0 + i][0];
      link_stage[CL_CTX_VC + 4 * i +: 4] = stage[STAGE_CTX0 + i][7:4];
      link_stage[CL_CTX_STREAM + i]      = stage[STAGE_CTX0 + i][8];
    end
    link_stage[CL_STREAM_EN +: 2]  = stage[STAGE_STREAM_EN][1:0];
    link_stage[CL_H_ACTIVE0 +: 12] = stage[STAGE_STREAM0][11:0];
    link_stage[CL_V_ACTIVE0 +: 12] = stage[STAGE_STREAM0 + 2][11:0];
    link_stage[CL_H_ACTIVE1 +: 12] = stage[STAGE_STREAM1][11:0];
    link_stage[CL_V_ACTIVE1 +: 12] = stage[STAGE_STREAM1 + 2][11:0];
  end

  // staging words as the pixel-side configuration
  logic [CFG_PIX_W-1:0] pix_stage;
  logic [PANEL_W-1:0]   panel_stage [2];
  logic [23:0]          fill_stage [2];

  for (genvar s = 0; s < 2; s++) begin : g_panel
    localparam int BASE = s == 0 ? STAGE_STREAM0 : STAGE_STREAM1;

    always_comb begin
      panel_stage[s]                   = '0;
      panel_stage[s][P_H_ACTIVE +: 12] = stage[BASE][11:0];
      panel_stage[s][P_H_FRONT +: 12]  = stage[BASE][27:16];
      panel_stage[s][P_H_SYNC +: 12]   = stage[BASE + 1][11:0];
      panel_stage[s][P_H_BACK +: 12]   = stage[BASE + 1][27:16];
      panel_stage[s][P_V_ACTIVE +: 12] = stage[BASE + 2][11:0];
      panel_stage[s][P_V_FRONT +: 12]  = stage[BASE + 2][27:16];
      panel_stage[s][P_V_SYNC +: 12]   = stage[BASE + 3][11:0];
      panel_stage[s][P_V_BACK +: 12]   = stage[BASE + 3][27:16];
      panel_stage[s][P_HS_POL]         = stage[BASE + 4][0];
      panel_stage[s][P_VS_POL]         = stage[BASE + 4][1];
    end

    assign fill_stage[s] = stage[BASE + 5][23:0];
  end

  always_comb begin
    pix_stage                        = '0;
    pix_stage[CP_STREAM_EN +: 2]     = stage[STAGE_STREAM_EN][1:0];
    pix_stage[CP_PANEL0 +: PANEL_W]  = panel_stage[0];
    pix_stage[CP_PANEL1 +: PANEL_W]  = panel_stage[1];
    pix_stage[CP_FILL0 +: 24]        = fill_stage[0];
    pix_stage[CP_FILL1 +: 24]        = fill_stage[1];
    pix_stage[CP_TRK_EN]             = stage[STAGE_TRK][0];
    pix_stage[CP_TRK_MASTER]         = stage[STAGE_TRK][4];
    pix_stage[CP_TRK_KP +: 4]        = stage[STAGE_TRK][11:8];
    pix_stage[CP_TRK_KI +: 4]        = stage[STAGE_TRK][15:12];
    pix_stage[CP_TRK_NOMINAL +: 24]  = stage[STAGE_TRK + 1][23:0];
    pix_stage[CP_TRK_MIN +: 24]      = stage[STAGE_TRK + 2][23:0];
    pix_stage[CP_TRK_MAX +: 24]      = stage[STAGE_TRK + 3][23:0];
  end

  // acknowledges from the link and pixel domains
  logic cfg_link_ack_sync;
  logic cfg_pix_ack_sync;
  logic snap_link_ack_sync;
  logic snap_pix_ack_sync;

  cyl_sync #(
    .WIDTH (1)
  ) u_sync_cfg_link_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_link_ack),
    .q     (cfg_link_ack_sync)
  );

  cyl_sync #(
    .WIDTH (1)
  ) u_sync_snap_link_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_link_ack),
    .q     (snap_link_ack_sync)
  );

  cyl_sync #(
    .WIDTH (1)
  ) u_sync_cfg_pix_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_pix_ack),
    .q     (cfg_pix_ack_sync)
  );

  cyl_sync #(
    .WIDTH (1)
  ) u_sync_snap_pix_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_pix_ack),
    .q     (snap_pix_ack_sync)
  );

  // configuration apply
  logic cfg_link_ack_seen;
  logic cfg_pix_ack_seen;
  logic cfg_link_busy;
  logic cfg_pix_busy;
  logic apply_hit;
  logic apply_link;
  logic apply_pix;
  logic cfg_link_req_next;
  logic cfg_pix_req_next;
  logic cfg_link_busy_next;
  logic cfg_pix_busy_next;

  assign cfg_link_busy = cfg_link_req ^ cfg_link_ack_seen;
  assign cfg_pix_busy  = cfg_pix_req ^ cfg_pix_ack_seen;

  assign apply_hit  = control_write && write_word == WORD_APPLY;
  assign apply_link = apply_hit && control_data[0] && !cfg_link_busy;
  assign apply_pix  = apply_hit && control_data[1] && !cfg_pix_busy;

  assign cfg_link_req_next  = cfg_link_req ^ apply_link;
  assign cfg_pix_req_next   = cfg_pix_req ^ apply_pix;
  assign cfg_link_busy_next = cfg_link_req_next ^ cfg_link_ack_sync;
  assign cfg_pix_busy_next  = cfg_pix_req_next ^ cfg_pix_ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_link_req      <= 1'b0;
      cfg_pix_req       <= 1'b0;
      cfg_link_ack_seen <= 1'b0;
      cfg_pix_ack_seen  <= 1'b0;
      cfg_link_shadow   <= CFG_LINK_RESET;
      cfg_pix_shadow    <= CFG_PIX_RESET;
    end else begin
      cfg_link_req      <= cfg_link_req_next;
      cfg_pix_req       <= cfg_pix_req_next;
      cfg_link_ack_seen <= cfg_link_ack_sync;
      cfg_pix_ack_seen  <= cfg_pix_ack_sync;
      if (apply_link) begin
        cfg_link_shadow <= link_stage;
      end
      if (apply_pix) begin
        cfg_pix_shadow <= pix_stage;
      end
    end
  end

  // counter snapshot
  logic snap_link_ack_seen;
  logic snap_pix_ack_seen;
  logic snap_link_busy;
  logic snap_pix_busy;
  logic snap_hit;
  logic snap_link_start;
  logic snap_pix_start;
  logic snap_link_copy;
  logic snap_pix_copy;
  logic snap_link_req_next;
  logic snap_pix_req_next;
  logic snap_link_busy_next;
  logic snap_pix_busy_next;

  assign snap_link_busy = snap_link_req ^ snap_link_ack_seen;
  assign snap_pix_busy  = snap_pix_req ^ snap_pix_ack_seen;

  assign snap_hit        = control_write && write_word == WORD_SNAP;
  assign snap_link_start = snap_hit && control_data[0] && !snap_link_busy;
  assign snap_pix_start  = snap_hit && control_data[1] && !snap_pix_busy;

  assign snap_link_copy = snap_link_ack_sync ^ snap_link_ack_seen;
  assign snap_pix_copy  = snap_pix_ack_sync ^ snap_pix_ack_seen;

  assign snap_link_req_next  = snap_link_req ^ snap_link_start;
  assign snap_pix_req_next   = snap_pix_req ^ snap_pix_start;
  assign snap_link_busy_next = snap_link_req_next ^ snap_link_ack_sync;
  assign snap_pix_busy_next  = snap_pix_req_next ^ snap_pix_ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_link_req      <= 1'b0;
      snap_pix_req       <= 1'b0;
      snap_link_clear    <= 1'b0;
      snap_pix_clear     <= 1'b0;
      snap_link_ack_seen <= 1'b0;
      snap_pix_ack_seen  <= 1'b0;
    end else begin
      snap_link_req      <= snap_link_req_next;
      snap_pix_req       <= snap_pix_req_next;
      snap_link_ack_seen <= snap_link_ack_sync;
      snap_pix_ack_seen  <= snap_pix_ack_sync;
      if (snap_link_start) begin
        snap_link_clear <= control_data[2];
      end
      if (snap_pix_start) begin
        snap_pix_clear <= control_data[2];
      end
    end
  end

  // copies of the held counters, loaded on the acknowledge so that no read samples the other domain
  logic [LINK_COUNTERS-1:0][15:0] link_count;
  logic [CNT_PIX_W-1:0]           pix_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_count <= '0;
      pix_count  <= '0;
    end else begin
      if (snap_link_copy) begin
        link_count <= cnt_link_held[16 * LINK_COUNTERS - 1:0];
      end
      if (snap_pix_copy) begin
        pix_count <= cnt_pix_held;
      end
    end
  end

  if (LINK_COUNTERS < CNT_LINK_W / 16) begin : g_absent_counters
    logic unused_held;

    assign unused_held = ^cnt_link_held[CNT_LINK_W - 1:16 * LINK_COUNTERS];
  end

  logic [PIX_WORDS-1:0][31:0] pix_word;

  assign pix_word[0] = {16'h0000, pix_count[CNT_UNDERFLOW0 +: 16]};
  assign pix_word[1] = {16'h0000, pix_count[CNT_UNDERFLOW1 +: 16]};
  assign pix_word[2] = {16'h0000, pix_count[CNT_REALIGN0 +: 16]};
  assign pix_word[3] = {16'h0000, pix_count[CNT_REALIGN1 +: 16]};
  assign pix_word[4] = {8'h00, pix_count[SNAP_FFW +: 24]};
  assign pix_word[5] = {22'h000000, pix_count[SNAP_OCC0 +: 10]};
  assign pix_word[6] = {22'h000000, pix_count[SNAP_OCC1 +: 10]};

  // interrupt status and enable
  logic [IRQ_N-1:0] irq_status;
  logic [IRQ_N-1:0] irq_enable;
  logic [IRQ_N-1:0] irq_status_next;
  logic [IRQ_N-1:0] irq_enable_next;
  logic [IRQ_N-1:0] irq_event;
  logic [IRQ_N-1:0] irq_clear;
  logic             irq_status_hit;
  logic             irq_enable_hit;

  assign irq_event      = {ev_pix, ev_link};
  assign irq_status_hit = write_valid && write_word == WORD_IRQ_STATUS;
  assign irq_enable_hit = write_valid && write_word == WORD_IRQ_ENABLE;

  assign irq_clear = irq_status_hit ? ahb_hwdata[IRQ_N-1:0] & write_mask[IRQ_N-1:0] : '0;

  // an event wins over a clear in the same cycle
  assign irq_status_next = (irq_status & ~irq_clear) | irq_event;

  always_comb begin
    irq_enable_next = irq_enable;
    for (int b = 0; b < IRQ_N; b++) begin
      if (irq_enable_hit && write_mask[b]) begin
        irq_enable_next[b] = ahb_hwdata[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  // read data, with a write of this cycle already merged
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;

    case (address_word)
      WORD_ID:         read_data = ID_VALUE;
      WORD_APPLY:      read_data = {30'h0, cfg_pix_busy_next, cfg_link_busy_next};
      WORD_SNAP:       read_data = {30'h0, snap_pix_busy_next, snap_link_busy_next};
      WORD_STATUS:     read_data = {24'h0, snap_pix_busy_next, snap_link_busy_next, cfg_pix_busy_next,
                                    cfg_link_busy_next, 1'b0, status};
      WORD_IRQ_STATUS: read_data = 32'(irq_status_next);
      WORD_IRQ_ENABLE: read_data = 32'(irq_enable_next);
      WORD_CONTEXTS:   read_data = 32'(NUM_VC);
      default:         read_data = '0;
    endcase

    for (int k = 0; k < NUM_STAGE; k++) begin
      if (address_word == stage_word(k)) begin
        read_data = stage_next[k];
      end
    end

    for (int k = 0; k < LINK_COUNTERS; k++) begin
      if (address_word == WORD_CNT_LINK + 10'(k)) begin
        read_data = {16'h0000, link_count[k]};
      end
    end

    for (int k = 0; k < PIX_WORDS; k++) begin
      if (address_word == WORD_CNT_PIX + 10'(k)) begin
        read_data = pix_word[k];
      end
    end
  end

  // registered response, not ready in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata    <= '0;
      ahb_hreadyout <= 1'b0;
    end else begin
      ahb_hrdata    <= read_access ? read_data : '0;
      ahb_hreadyout <= 1'b1;
    end
  end

  // every transfer ends with okay
  assign ahb_hresp = 1'b0;

endmodule
