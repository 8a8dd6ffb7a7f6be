`timescale 1ns / 1ps

module tb_ahb #(
  parameter int NUM_VC = 2
);

  import cyl_pkg::*;


  localparam logic [11:0] A_ID          = 12'h000;
  localparam logic [11:0] A_APPLY       = 12'h004;
  localparam logic [11:0] A_SNAP        = 12'h008;
  localparam logic [11:0] A_STATUS      = 12'h00C;
  localparam logic [11:0] A_IRQ_STATUS  = 12'h010;
  localparam logic [11:0] A_IRQ_ENABLE  = 12'h014;
  localparam logic [11:0] A_CONTEXTS    = 12'h018;
  localparam logic [11:0] A_STREAM_EN   = 12'h020;
  localparam logic [11:0] A_CTX0        = 12'h040;
  localparam logic [11:0] A_S0          = 12'h080;
  localparam logic [11:0] A_S1          = 12'h0C0;
  localparam logic [11:0] A_TRK_CTRL    = 12'h100;
  localparam logic [11:0] A_TRK_NOMINAL = 12'h104;
  localparam logic [11:0] A_CNT_LINK    = 12'h200;
  localparam logic [11:0] A_CNT_PIX     = 12'h280;

  // clocks, each can be stopped
  logic hclk     = 1'b0;
  logic link_clk = 1'b0;
  logic pix_clk  = 1'b0;
  bit   link_run = 1'b1;
  bit   pix_run  = 1'b1;
  logic rst_n    = 1'b0;

  always #10 hclk = ~hclk;
  always #4.255 if (link_run) link_clk = ~link_clk;
  always #5 if (pix_run) pix_clk = ~pix_clk;

  logic rst_link_n;
  logic rst_pix_n;
  logic rst_hclk_n;

  cyl_rst_sync u_rst_link (.clk(link_clk), .rst_n(rst_n), .test_mode(1'b0), .rst_sync_n(rst_link_n));
  cyl_rst_sync u_rst_pix  (.clk(pix_clk),  .rst_n(rst_n), .test_mode(1'b0), .rst_sync_n(rst_pix_n));
  cyl_rst_sync u_rst_hclk (.clk(hclk),     .rst_n(rst_n), .test_mode(1'b0), .rst_sync_n(rst_hclk_n));

  // bus
  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  bit          other_slave_wait  = 1'b0;
  bit          other_slave_ready = 1'b0;

  assign ahb_hready = other_slave_wait ? 1'b0 : (other_slave_ready ? 1'b1 : ahb_hreadyout);

  // crossings as in the top level
  logic                  cfg_link_req;
  logic                  cfg_link_ack;
  logic [CFG_LINK_W-1:0] cfg_link_shadow;
  logic [CFG_LINK_W-1:0] cfg_link;
  logic                  cfg_link_update;
  logic                  cfg_pix_req;
  logic                  cfg_pix_ack;
  logic [CFG_PIX_W-1:0]  cfg_pix_shadow;
  logic [CFG_PIX_W-1:0]  cfg_pix;
  logic                  cfg_pix_update;

  cyl_cfg_capture #(.WIDTH(CFG_LINK_W), .RESET_VALUE(CFG_LINK_RESET)) u_cfg_link (
    .clk(link_clk), .rst_n(rst_link_n), .req(cfg_link_req), .shadow(cfg_link_shadow),
    .ack(cfg_link_ack), .cfg(cfg_link), .cfg_update(cfg_link_update)
  );

  cyl_cfg_capture #(.WIDTH(CFG_PIX_W), .RESET_VALUE(CFG_PIX_RESET)) u_cfg_pix (
    .clk(pix_clk), .rst_n(rst_pix_n), .req(cfg_pix_req), .shadow(cfg_pix_shadow),
    .ack(cfg_pix_ack), .cfg(cfg_pix), .cfg_update(cfg_pix_update)
  );

  // counters in the source domains, cleared as the interface requires
  logic [19:0]           link_count_event = '0;
  logic [15:0]           link_counter [20];
  int                    link_total [20];
  logic [CNT_LINK_W-1:0] cnt_link_live;
  logic [CNT_LINK_W-1:0] cnt_link_held;
  logic                  snap_link_req;
  logic                  snap_link_clear;
  logic                  snap_link_ack;
  logic                  cnt_clear_link;
  int                    link_clear_pulses = 0;
  logic                  cnt_clear_link_last = 1'b0;

  always @(posedge link_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      for (int k = 0; k < 20; k++) begin
        link_counter[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 20; k++) begin
        if (cnt_clear_link) begin
          link_counter[k] <= 16'(link_count_event[k]);
        end else if (link_count_event[k] && link_counter[k] != 16'hFFFF) begin
          link_counter[k] <= link_counter[k] + 16'd1;
        end
      end
    end
  end

  always @(posedge link_clk) begin
    for (int k = 0; k < 20; k++) begin
      if (rst_link_n && link_count_event[k]) begin
        link_total[k] += 1;
      end
    end
    if (cnt_clear_link) begin
      link_clear_pulses += 1;
    end
    if (cnt_clear_link && cnt_clear_link_last) begin
      fail("link cnt_clear longer than one cycle");
    end
    cnt_clear_link_last <= cnt_clear_link;
  end

  for (genvar k = 0; k < 20; k++) begin : g_link_live
    assign cnt_link_live[16 * k +: 16] = k < CNT_VC0 + NUM_VC ? link_counter[k] : 16'h0000;
  end

  cyl_cnt_capture #(.WIDTH(CNT_LINK_W)) u_snap_link (
    .clk(link_clk), .rst_n(rst_link_n), .req(snap_link_req), .clear(snap_link_clear),
    .live(cnt_link_live), .ack(snap_link_ack), .held(cnt_link_held), .cnt_clear(cnt_clear_link)
  );

  logic [15:0]          pix_counter [4];
  logic [3:0]           pix_count_event = '0;
  logic [23:0]          pix_ffw  = 24'h000000;
  logic [9:0]           pix_occ0 = 10'h000;
  logic [9:0]           pix_occ1 = 10'h000;
  logic [CNT_PIX_W-1:0] cnt_pix_live;
  logic [CNT_PIX_W-1:0] cnt_pix_held;
  logic                 snap_pix_req;
  logic                 snap_pix_clear;
  logic                 snap_pix_ack;
  logic                 cnt_clear_pix;
  int                   pix_clear_pulses = 0;

  always @(posedge pix_clk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      for (int k = 0; k < 4; k++) begin
        pix_counter[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (cnt_clear_pix) begin
          pix_counter[k] <= 16'(pix_count_event[k]);
        end else if (pix_count_event[k]) begin
          pix_counter[k] <= pix_counter[k] + 16'd1;
        end
      end
    end
  end

  always @(posedge pix_clk) begin
    if (cnt_clear_pix) begin
      pix_clear_pulses += 1;
    end
  end

  assign cnt_pix_live = {pix_occ1, pix_occ0, pix_ffw, pix_counter[3], pix_counter[2], pix_counter[1], pix_counter[0]};

  cyl_cnt_capture #(.WIDTH(CNT_PIX_W)) u_snap_pix (
    .clk(pix_clk), .rst_n(rst_pix_n), .req(snap_pix_req), .clear(snap_pix_clear),
    .live(cnt_pix_live), .ack(snap_pix_ack), .held(cnt_pix_held), .cnt_clear(cnt_clear_pix)
  );

  // events and status
  logic [EV_LINK_N-1:0] ev_link_src = '0;
  logic [EV_PIX_N-1:0]  ev_pix_src  = '0;
  logic [EV_LINK_N-1:0] ev_link_hclk;
  logic [EV_PIX_N-1:0]  ev_pix_hclk;
  logic [EV_LINK_N-1:0] ev_link_direct = '0;
  logic [2:0]           status_src = '0;
  logic [2:0]           status_hclk;
  int                   ev_link_pulses [EV_LINK_N];
  int                   ev_pix_pulses [EV_PIX_N];

  for (genvar e = 0; e < EV_LINK_N; e++) begin : g_ev_link
    cyl_event_sync u_event_sync (
      .src_clk(link_clk), .src_rst_n(rst_link_n), .src_event(ev_link_src[e]),
      .dst_clk(hclk), .dst_rst_n(rst_hclk_n), .dst_event(ev_link_hclk[e])
    );
  end

  for (genvar e = 0; e < EV_PIX_N; e++) begin : g_ev_pix
    cyl_event_sync u_event_sync (
      .src_clk(pix_clk), .src_rst_n(rst_pix_n), .src_event(ev_pix_src[e]),
      .dst_clk(hclk), .dst_rst_n(rst_hclk_n), .dst_event(ev_pix_hclk[e])
    );
  end

  always @(posedge hclk) begin
    for (int e = 0; e < EV_LINK_N; e++) begin
      if (ev_link_hclk[e]) begin
        ev_link_pulses[e] += 1;
      end
    end
    for (int e = 0; e < EV_PIX_N; e++) begin
      if (ev_pix_hclk[e]) begin
        ev_pix_pulses[e] += 1;
      end
    end
  end

  cyl_sync #(.WIDTH(3)) u_status_sync (.clk(hclk), .rst_n(rst_hclk_n), .d(status_src), .q(status_hclk));

  cyl_ahb_regs #(.NUM_VC(NUM_VC)) dut (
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
    .ev_link         (ev_link_hclk | ev_link_direct),
    .ev_pix          (ev_pix_hclk),
    .status          (status_hclk)
  );

  // configuration updates seen in the destination domains
  int link_updates = 0;
  int pix_updates  = 0;

  always @(posedge link_clk) begin
    if (cfg_link_update) begin
      link_updates += 1;
    end
  end

  always @(posedge pix_clk) begin
    if (cfg_pix_update) begin
      pix_updates += 1;
    end
  end

  // result bookkeeping
  int errors = 0;
  int checks = 0;

  function automatic void fail(input string message);
    errors += 1;
    $display("FAIL %0t: %s", $time, message);
  endfunction

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    checks += 1;
    if (got !== want) begin
      fail($sformatf("%s: got %08h, expected %08h", what, got, want));
    end
  endtask

  // irq is the registered OR of the enabled status bits, and the bus never waits outside reset
  bit ready_expected = 1'b0;

  always @(posedge hclk) begin
    #1;
    if (rst_hclk_n && irq !== |(dut.irq_status & dut.irq_enable)) begin
      fail("irq does not match the enabled status bits");
    end
    if (ahb_hresp !== 1'b0) begin
      fail("hresp is not OKAY");
    end
    if (ready_expected && rst_hclk_n && ahb_hreadyout !== 1'b1) begin
      fail("hreadyout low outside reset");
    end
    if (!rst_hclk_n && ahb_hreadyout !== 1'b0) begin
      fail("hreadyout high during reset");
    end
  end

  // register model, typed from the register map
  function automatic logic [31:0] rw_mask(input logic [11:0] address);
    logic [31:0] mask;
    mask = 32'h0;
    if (address == A_IRQ_ENABLE) mask = 32'h0000_0FFF;
    if (address == A_STREAM_EN) mask = 32'h0000_0003;
    if (address >= A_CTX0 && address < A_CTX0 + 12'(4 * NUM_VC)) mask = 32'h0000_01F1;
    for (int s = 0; s < 2; s++) begin
      logic [11:0] base;
      base = s == 0 ? A_S0 : A_S1;
      if (address >= base && address < base + 12'h010) mask = 32'h0FFF_0FFF;
      if (address == base + 12'h010) mask = 32'h0000_0003;
      if (address == base + 12'h014) mask = 32'h00FF_FFFF;
    end
    if (address == A_TRK_CTRL) mask = 32'h0000_FF11;
    if (address > A_TRK_CTRL && address <= A_TRK_CTRL + 12'h00C) mask = 32'h00FF_FFFF;
    return mask;
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    logic [31:0] value;
    value = 32'h0;
    if (address == A_ID) value = 32'h4359_0100;
    if (address == A_CONTEXTS) value = NUM_VC;
    for (int s = 0; s < 2; s++) begin
      logic [11:0] base;
      base = s == 0 ? A_S0 : A_S1;
      if (address == base) value = (32'd48 << 16) | 32'd1920;
      if (address == base + 12'h004) value = (32'd80 << 16) | 32'd32;
      if (address == base + 12'h008) value = (32'd10 << 16) | 32'd720;
      if (address == base + 12'h00C) value = (32'd15 << 16) | 32'd5;
      if (address == base + 12'h010) value = 32'h3;
    end
    if (address == A_TRK_CTRL) value = 32'h0000_CB00;
    if (address == A_TRK_CTRL + 12'h004) value = 32'd15099494;
    if (address == A_TRK_CTRL + 12'h008) value = 32'd15034063;
    if (address == A_TRK_CTRL + 12'h00C) value = 32'd15164925;
    return value;
  endfunction

  logic [31:0] model [1024];

  function automatic int word(input logic [11:0] address);
    return int'(address[11:2]);
  endfunction

  task automatic model_reset();
    for (int w = 0; w < 1024; w++) begin
      model[w] = reset_value(12'(4 * w));
    end
  endtask

  function automatic logic [CFG_LINK_W-1:0] expected_link();
    logic [CFG_LINK_W-1:0] value;
    value = '0;
    for (int i = 0; i < NUM_VC; i++) begin
      value[CL_CTX_EN + i]          = model[word(A_CTX0) + i][0];
      value[CL_CTX_VC + 4 * i +: 4] = model[word(A_CTX0) + i][7:4];
      value[CL_CTX_STREAM + i]      = model[word(A_CTX0) + i][8];
    end
    value[CL_STREAM_EN +: 2]  = model[word(A_STREAM_EN)][1:0];
    value[CL_H_ACTIVE0 +: 12] = model[word(A_S0)][11:0];
    value[CL_V_ACTIVE0 +: 12] = model[word(A_S0) + 2][11:0];
    value[CL_H_ACTIVE1 +: 12] = model[word(A_S1)][11:0];
    value[CL_V_ACTIVE1 +: 12] = model[word(A_S1) + 2][11:0];
    return value;
  endfunction

  function automatic logic [CFG_PIX_W-1:0] expected_pix();
    logic [CFG_PIX_W-1:0] value;
    value = '0;
    value[CP_STREAM_EN +: 2] = model[word(A_STREAM_EN)][1:0];
    for (int s = 0; s < 2; s++) begin
      int base;
      int panel;
      base  = s == 0 ? word(A_S0) : word(A_S1);
      panel = s == 0 ? CP_PANEL0 : CP_PANEL1;
      value[panel + P_H_ACTIVE +: 12] = model[base][11:0];
      value[panel + P_H_FRONT +: 12]  = model[base][27:16];
      value[panel + P_H_SYNC +: 12]   = model[base + 1][11:0];
      value[panel + P_H_BACK +: 12]   = model[base + 1][27:16];
      value[panel + P_V_ACTIVE +: 12] = model[base + 2][11:0];
      value[panel + P_V_FRONT +: 12]  = model[base + 2][27:16];
      value[panel + P_V_SYNC +: 12]   = model[base + 3][11:0];
      value[panel + P_V_BACK +: 12]   = model[base + 3][27:16];
      value[panel + P_HS_POL]         = model[base + 4][0];
      value[panel + P_VS_POL]         = model[base + 4][1];
      value[(s == 0 ? CP_FILL0 : CP_FILL1) +: 24] = model[base + 5][23:0];
    end
    value[CP_TRK_EN]            = model[word(A_TRK_CTRL)][0];
    value[CP_TRK_MASTER]        = model[word(A_TRK_CTRL)][4];
    value[CP_TRK_KP +: 4]       = model[word(A_TRK_CTRL)][11:8];
    value[CP_TRK_KI +: 4]       = model[word(A_TRK_CTRL)][15:12];
    value[CP_TRK_NOMINAL +: 24] = model[word(A_TRK_CTRL) + 1][23:0];
    value[CP_TRK_MIN +: 24]     = model[word(A_TRK_CTRL) + 2][23:0];
    value[CP_TRK_MAX +: 24]     = model[word(A_TRK_CTRL) + 3][23:0];
    return value;
  endfunction

  // pipelined master: the next address phase overlaps the current data phase
  typedef struct {
    bit          write;
    bit          idle;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    logic [31:0] mask;
  } transfer_t;

  transfer_t   pending [$];
  logic [31:0] last_read;
  int          bus_cycles;

  task automatic hclk_step(input int cycles = 1);
    repeat (cycles) begin
      @(posedge hclk);
      #1;
    end
  endtask

  task automatic push_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    transfer_t t;
    t.write   = 1'b1;
    t.idle    = 1'b0;
    t.address = address;
    t.size    = size;
    t.data    = data;
    t.mask    = '0;
    pending.push_back(t);
  endtask

  task automatic push_read(input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask = '1);
    transfer_t t;
    t.write   = 1'b0;
    t.idle    = 1'b0;
    t.address = address;
    t.size    = 3'd2;
    t.data    = data;
    t.mask    = mask;
    pending.push_back(t);
  endtask

  task automatic push_idle(input logic [11:0] address, input logic [31:0] data, input bit busy = 1'b0);
    transfer_t t;
    t.write   = 1'b1;
    t.idle    = 1'b1;
    t.address = address;
    t.size    = {2'b0, busy};
    t.data    = data;
    t.mask    = '0;
    pending.push_back(t);
  endtask

  task automatic bus_run();
    transfer_t address_phase;
    transfer_t data_phase;
    bit        address_valid;
    bit        data_valid;

    data_valid = 1'b0;
    bus_cycles = 0;
    while (pending.size() > 0 || data_valid) begin
      address_valid = pending.size() > 0;
      if (address_valid) begin
        address_phase = pending[0];
        ahb_hsel      = 1'b1;
        ahb_haddr     = address_phase.address;
        ahb_hwrite    = address_phase.write;
        ahb_hsize     = address_phase.idle ? 3'd2 : address_phase.size;
        ahb_htrans    = address_phase.idle ? {1'b0, address_phase.size[0]} : 2'b10;
      end else begin
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr  = 12'hFFC;
        ahb_hwrite = 1'b1;
      end
      ahb_hwdata = data_valid ? data_phase.data : 32'hFFFF_FFFF;

      if (ahb_hready) begin
        if (data_valid && !data_phase.write) begin
          last_read = ahb_hrdata;
          expect_equal($sformatf("read %03h", data_phase.address), ahb_hrdata & data_phase.mask,
                       data_phase.data & data_phase.mask);
        end
        data_valid = address_valid;
        data_phase = address_phase;
        if (address_valid) begin
          void'(pending.pop_front());
        end
      end
      hclk_step();
      bus_cycles += 1;
    end
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'hFFFF_FFFF;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    push_write(address, data, size);
    bus_run();
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask = '1);
    push_read(address, data, mask);
    bus_run();
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    push_read(address, 32'h0, 32'h0);
    bus_run();
    data = last_read;
  endtask

  task automatic model_write(input logic [11:0] address, input logic [31:0] data);
    push_write(address, data);
    model[word(address)] = data & rw_mask(address);
  endtask

  task automatic wait_clear(input logic [11:0] address, input logic [31:0] bits, input int limit = 100);
    logic [31:0] value;
    int          tries;
    tries = 0;
    read(address, value);
    while ((value & bits) != 0 && tries < limit) begin
      read(address, value);
      tries += 1;
    end
    if ((value & bits) != 0) begin
      fail($sformatf("busy bits %08h of %03h never cleared", bits, address));
    end
  endtask

  task automatic reset_pulse();
    rst_n = 1'b0;
    #95;
    rst_n = 1'b1;
  endtask

  task automatic link_pulse(input int event_index);
    @(posedge link_clk);
    #1;
    ev_link_src[event_index] = 1'b1;
    @(posedge link_clk);
    #1;
    ev_link_src[event_index] = 1'b0;
  endtask

  // tests
  task automatic test_first_access();
    // an address phase in the first cycle after reset, while another slave holds hready high
    reset_pulse();
    @(posedge rst_hclk_n);
    #1;
    expect_equal("hreadyout in the first cycle after reset", 32'(ahb_hreadyout), 32'h0);
    other_slave_ready = 1'b1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr  = A_IRQ_ENABLE;
    ahb_hsize  = 3'd2;
    hclk_step();
    other_slave_ready = 1'b0;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0000_0A5C;
    expect_equal("hreadyout in the second cycle after reset", 32'(ahb_hreadyout), 32'h1);
    hclk_step();
    ready_expected = 1'b1;
    read_check(A_IRQ_ENABLE, 32'h0000_0A5C);

    // an address phase at the edge that ends the reset, while another slave holds hready high, has no effect
    ready_expected = 1'b0;
    reset_pulse();
    @(posedge u_rst_hclk.stage1);
    #1;
    expect_equal("domain reset at the address phase", 32'(rst_hclk_n), 32'h0);
    other_slave_ready = 1'b1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr  = A_IRQ_ENABLE;
    ahb_hsize  = 3'd2;
    hclk_step();
    other_slave_ready = 1'b0;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0000_05A3;
    expect_equal("hreadyout in the data phase of a transfer taken in reset", 32'(ahb_hreadyout), 32'h0);
    hclk_step(2);
    ready_expected = 1'b1;
    read_check(A_IRQ_ENABLE, 32'h0);

    // the same with the block's own hreadyout on the bus: one wait, then the access completes
    ready_expected = 1'b0;
    reset_pulse();
    @(posedge rst_hclk_n);
    #1;
    read_check(A_ID, 32'h4359_0100);
    expect_equal("cycles of a read in the first cycle after reset", 32'(bus_cycles), 32'd3);
    ready_expected = 1'b1;
    read_check(A_IRQ_ENABLE, 32'h0);

    // an apply of the reset contents gives the reset configuration
    write(A_APPLY, 32'h3);
    wait_clear(A_APPLY, 32'h3);
    checks += 1;
    if (cfg_link !== CFG_LINK_RESET || cfg_pix !== CFG_PIX_RESET) begin
      fail("reset contents applied differ from the reset configuration");
    end
  endtask

  task automatic test_reset_values();
    model_reset();
    for (int w = 0; w < 1024; w++) begin
      push_read(12'(4 * w), model[w]);
    end
    bus_run();
  endtask

  task automatic test_read_write();
    logic [31:0] patterns [3];

    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5C3_5A3C;
    for (int p = 0; p < 3; p++) begin
      for (int w = 0; w < 1024; w++) begin
        logic [11:0] address;
        address = 12'(4 * w);
        if (rw_mask(address) != 0 || (address >= A_CTX0 && address < A_CTX0 + 12'h020)) begin
          model_write(address, patterns[p] ^ 32'(w * 32'h0101_0101));
        end
      end
      bus_run();
      for (int w = 0; w < 1024; w++) begin
        push_read(12'(4 * w), model[w]);
      end
      bus_run();
    end

    // read-only and unmapped words ignore writes
    for (int w = 0; w < 1024; w++) begin
      logic [11:0] address;
      address = 12'(4 * w);
      if (rw_mask(address) == 0 && address != A_APPLY && address != A_SNAP && address != A_IRQ_STATUS) begin
        push_write(address, 32'hFFFF_FFFF);
      end
    end
    bus_run();
    for (int w = 0; w < 1024; w++) begin
      push_read(12'(4 * w), model[w]);
    end
    bus_run();
  endtask

  task automatic test_idle_and_back_to_back();
    // idle and busy transfers with hsel high carry data but change nothing
    push_idle(A_IRQ_ENABLE, 32'h0000_0FFF);
    push_idle(A_S0 + 12'h014, 32'h00AB_CDEF, 1'b1);
    push_idle(A_S0 + 12'h014, 32'h00AB_CDEF);
    push_read(A_IRQ_ENABLE, model[word(A_IRQ_ENABLE)]);
    push_read(A_S0 + 12'h014, model[word(A_S0 + 12'h014)]);
    bus_run();

    // back to back, with reads right after writes to the same word
    model_write(A_S0 + 12'h014, 32'h0012_3456);
    push_read(A_S0 + 12'h014, 32'h0012_3456);
    model_write(A_S1 + 12'h014, 32'h0065_4321);
    model_write(A_S0 + 12'h014, 32'h0077_7777);
    push_read(A_S0 + 12'h014, 32'h0077_7777);
    push_read(A_S1 + 12'h014, 32'h0065_4321);
    model_write(A_TRK_NOMINAL, 32'h00E6_6666);
    push_read(A_TRK_NOMINAL, 32'h00E6_6666);
    push_read(A_ID, 32'h4359_0100);
    bus_run();
    expect_equal("cycles of nine back-to-back transfers", 32'(bus_cycles), 32'd10);

    // an address phase while another slave stalls the bus is not taken
    other_slave_wait = 1'b1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr  = A_IRQ_ENABLE;
    hclk_step();
    ahb_hwdata = 32'h0000_0FFF;
    hclk_step(2);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    other_slave_wait = 1'b0;
    hclk_step();
    read_check(A_IRQ_ENABLE, model[word(A_IRQ_ENABLE)]);
  endtask

  task automatic test_narrow_writes();
    logic [11:0] fill;
    fill = A_S1 + 12'h014;
    model_write(fill, 32'h0000_0000);
    bus_run();
    push_write(fill + 12'h0, 32'hEEEE_EE11, 3'd0);
    push_read(fill, 32'h0000_0011);
    push_write(fill + 12'h1, 32'hEEEE_22EE, 3'd0);
    push_write(fill + 12'h2, 32'hEE33_EEEE, 3'd0);
    push_write(fill + 12'h3, 32'h44EE_EEEE, 3'd0);
    push_read(fill, 32'h0033_2211);
    push_write(fill + 12'h2, 32'h5555_EEEE, 3'd1);
    push_read(fill, 32'h0055_2211);
    push_write(fill + 12'h0, 32'hEEEE_6666, 3'd1);
    push_read(fill, 32'h0055_6666);
    bus_run();
    model[word(fill)] = 32'h0055_6666;

    // a byte write outside lane 0 does not apply
    push_write(A_APPLY + 12'h1, 32'hFFFF_FFFF, 3'd0);
    push_read(A_APPLY, 32'h0);
    bus_run();
  endtask

  task automatic test_apply();
    int link_before;
    int pix_before;

    // one update per apply, busy until it arrives
    link_before = link_updates;
    pix_before  = pix_updates;
    push_write(A_APPLY, 32'h3);
    push_read(A_APPLY, 32'h3);
    push_read(A_STATUS, 32'h30, 32'hF0);
    bus_run();
    wait_clear(A_APPLY, 32'h3);
    expect_equal("link updates", 32'(link_updates - link_before), 32'd1);
    expect_equal("pixel updates", 32'(pix_updates - pix_before), 32'd1);

    // every field in place
    for (int w = 0; w < 1024; w++) begin
      logic [11:0] address;
      address = 12'(4 * w);
      if (rw_mask(address) != 0 && address != A_IRQ_ENABLE) begin
        model_write(address, $urandom());
      end
    end
    push_write(A_APPLY, 32'h3);
    bus_run();
    wait_clear(A_APPLY, 32'h3);
    checks += 1;
    if (cfg_link !== expected_link()) begin
      fail("link configuration fields");
    end
    checks += 1;
    if (cfg_pix !== expected_pix()) begin
      fail("pixel configuration fields");
    end

    // pixel clock stopped: busy holds, the bus does not wait, apply while busy is ignored,
    // and a staging write in flight waits for the next apply
    pix_run = 1'b0;
    pix_before = pix_updates;
    model_write(A_S0 + 12'h014, 32'h0011_1111);
    push_write(A_APPLY, 32'h2);
    model_write(A_S0 + 12'h014, 32'h0022_2222);
    push_write(A_APPLY, 32'h2);
    bus_run();
    for (int n = 0; n < 40; n++) begin
      push_read(A_APPLY, 32'h2);
    end
    bus_run();
    expect_equal("cycles of 40 reads with the pixel clock stopped", 32'(bus_cycles), 32'd41);
    pix_run = 1'b1;
    wait_clear(A_APPLY, 32'h2);
    expect_equal("pixel updates after the clock restarts", 32'(pix_updates - pix_before), 32'd1);
    expect_equal("fill applied before the staging write", 32'(cfg_pix[CP_FILL0 +: 24]), 32'h0011_1111);
    read_check(A_S0 + 12'h014, 32'h0022_2222);
    write(A_APPLY, 32'h2);
    wait_clear(A_APPLY, 32'h2);
    expect_equal("fill of the next apply", 32'(cfg_pix[CP_FILL0 +: 24]), 32'h0022_2222);

    // link clock stopped: the pixel side still applies
    link_run = 1'b0;
    link_before = link_updates;
    write(A_APPLY, 32'h3);
    wait_clear(A_APPLY, 32'h2);
    read_check(A_APPLY, 32'h1);
    link_run = 1'b1;
    wait_clear(A_APPLY, 32'h1);
    expect_equal("link updates after the clock restarts", 32'(link_updates - link_before), 32'd1);
  endtask

  task automatic test_snapshot();
    logic [31:0] first [20];
    logic [31:0] second [20];
    logic [31:0] value;
    int          clears_before;

    // counters run while a snapshot with clear is taken
    write(A_SNAP, 32'h5);
    wait_clear(A_SNAP, 32'h1);
    for (int k = 0; k < 20; k++) begin
      link_total[k] = 0;
    end
    clears_before = link_clear_pulses;
    fork
      begin
        for (int n = 0; n < 600; n++) begin
          @(posedge link_clk);
          #1;
          link_count_event = 20'($urandom());
        end
        link_count_event = '0;
      end
      begin
        hclk_step(60);
        write(A_SNAP, 32'h5);
        read_check(A_SNAP, 32'h1);
        wait_clear(A_SNAP, 32'h1);
      end
    join
    hclk_step(4);
    for (int k = 0; k < 20; k++) begin
      read(A_CNT_LINK + 12'(4 * k), first[k]);
    end
    write(A_SNAP, 32'h1);
    wait_clear(A_SNAP, 32'h1);
    expect_equal("link clear pulses", 32'(link_clear_pulses - clears_before), 32'd1);
    for (int k = 0; k < 20; k++) begin
      read(A_CNT_LINK + 12'(4 * k), value);
      second[k] = value;
      if (k < CNT_VC0 + NUM_VC) begin
        expect_equal($sformatf("link counter %0d over two snapshots", k), first[k] + value, 32'(link_total[k]));
        checks += 1;
        if (first[k] == 0 || value == 0) begin
          fail($sformatf("link counter %0d: the snapshot did not split the count", k));
        end
      end else begin
        expect_equal($sformatf("absent link counter %0d", k), value, 32'h0);
      end
    end

    // snapshot while busy is ignored, its clear too; reads return the last snapshot meanwhile
    link_run = 1'b0;
    clears_before = link_clear_pulses;
    write(A_SNAP, 32'h1);
    write(A_SNAP, 32'h5);
    read_check(A_SNAP, 32'h1);
    read_check(A_STATUS, 32'h40, 32'hF0);
    read_check(A_CNT_LINK + 12'h010, second[4]);
    link_run = 1'b1;
    wait_clear(A_SNAP, 32'h1);
    expect_equal("clear pulses of an ignored request", 32'(link_clear_pulses - clears_before), 32'd0);

    // pixel side: counters, FFW and occupancy
    pix_ffw  = 24'h12_3456;
    pix_occ0 = 10'h155;
    pix_occ1 = 10'h2AA;
    @(posedge pix_clk);
    #1;
    pix_count_event = 4'b1011;
    repeat (7) @(posedge pix_clk);
    #1;
    pix_count_event = 4'b0000;
    clears_before = pix_clear_pulses;
    write(A_SNAP, 32'h6);
    wait_clear(A_SNAP, 32'h2);
    expect_equal("pixel clear pulses", 32'(pix_clear_pulses - clears_before), 32'd1);
    push_read(A_CNT_PIX + 12'h000, 32'd7);
    push_read(A_CNT_PIX + 12'h004, 32'd7);
    push_read(A_CNT_PIX + 12'h008, 32'd0);
    push_read(A_CNT_PIX + 12'h00C, 32'd7);
    push_read(A_CNT_PIX + 12'h010, 32'h0012_3456);
    push_read(A_CNT_PIX + 12'h014, 32'h0000_0155);
    push_read(A_CNT_PIX + 12'h018, 32'h0000_02AA);
    bus_run();
    write(A_SNAP, 32'h2);
    wait_clear(A_SNAP, 32'h2);
    read_check(A_CNT_PIX + 12'h000, 32'd0);
    read_check(A_CNT_PIX + 12'h010, 32'h0012_3456);
  endtask

  task automatic test_events();
    int earlier;

    write(A_IRQ_ENABLE, 32'h0);
    write(A_IRQ_STATUS, 32'hFFF);
    read_check(A_IRQ_STATUS, 32'h0);

    // a single event
    earlier = ev_link_pulses[2];
    link_pulse(2);
    hclk_step(6);
    expect_equal("pulses of one event", 32'(ev_link_pulses[2] - earlier), 32'd1);
    read_check(A_IRQ_STATUS, 32'h004);
    expect_equal("irq with the event disabled", 32'(irq), 32'h0);

    // five events in consecutive link cycles merge into two pulses
    earlier = ev_link_pulses[3];
    @(posedge link_clk);
    #1;
    ev_link_src[3] = 1'b1;
    repeat (5) @(posedge link_clk);
    #1;
    ev_link_src[3] = 1'b0;
    hclk_step(12);
    expect_equal("pulses of five close events", 32'(ev_link_pulses[3] - earlier), 32'd2);

    // events far apart all arrive
    earlier = ev_link_pulses[6];
    for (int n = 0; n < 5; n++) begin
      link_pulse(6);
      repeat (30) @(posedge link_clk);
    end
    hclk_step(6);
    expect_equal("pulses of five separate events", 32'(ev_link_pulses[6] - earlier), 32'd5);

    earlier = ev_pix_pulses[1];
    @(posedge pix_clk);
    #1;
    ev_pix_src[1] = 1'b1;
    @(posedge pix_clk);
    #1;
    ev_pix_src[1] = 1'b0;
    hclk_step(6);
    expect_equal("pulses of one pixel event", 32'(ev_pix_pulses[1] - earlier), 32'd1);
    read_check(A_IRQ_STATUS, 32'h24C);

    // irq follows the enabled bits
    write(A_IRQ_ENABLE, 32'h200);
    expect_equal("irq with a pixel event enabled", 32'(irq), 32'h1);
    write(A_IRQ_STATUS, 32'h200);
    expect_equal("irq after its bit is cleared", 32'(irq), 32'h0);
    read_check(A_IRQ_STATUS, 32'h04C);

    // an event in the cycle of a clear wins; the other bit clears
    write(A_IRQ_ENABLE, 32'h0C);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    ahb_haddr  = A_IRQ_STATUS;
    hclk_step();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0000_000C;
    ev_link_direct[3] = 1'b1;
    hclk_step();
    ev_link_direct[3] = 1'b0;
    read_check(A_IRQ_STATUS, 32'h048);
    expect_equal("irq with the set bit enabled", 32'(irq), 32'h1);

    // an event in the cycle after a clear sets the bit again
    push_write(A_IRQ_STATUS, 32'h8);
    bus_run();
    read_check(A_IRQ_STATUS, 32'h040);
    write(A_IRQ_STATUS, 32'hFFF);
    write(A_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_status();
    status_src = 3'b101;
    hclk_step(3);
    read_check(A_STATUS, 32'h0000_0005);
    status_src = 3'b010;
    hclk_step(3);
    read_check(A_STATUS, 32'h0000_0002);
  endtask

  // Each read below has its address phase in the data phase of the write before it, so ahb_hrdata loads on the
  // edge at which the register takes ahb_hwdata and must already show the write.
  task automatic test_read_after_write();
    logic [11:0] timing;

    // apply, read back in STATUS and APPLY
    push_write(A_APPLY, 32'h3);
    push_read(A_STATUS, 32'h30, 32'hF0);
    push_read(A_APPLY, 32'h3);
    bus_run();
    expect_equal("cycles of an apply and two reads", 32'(bus_cycles), 32'd4);
    wait_clear(A_APPLY, 32'h3);
    push_write(A_APPLY, 32'h2);
    push_read(A_APPLY, 32'h2);
    bus_run();
    wait_clear(A_APPLY, 32'h2);

    // a halfword write over lanes 1 and 0 applies, a byte write of lane 0 too
    push_write(A_APPLY, 32'hEEEE_0001, 3'd1);
    push_read(A_APPLY, 32'h1, 32'h3);
    bus_run();
    wait_clear(A_APPLY, 32'h1);
    push_write(A_APPLY, 32'hEEEE_EE03, 3'd0);
    push_read(A_STATUS, 32'h30, 32'hF0);
    bus_run();
    wait_clear(A_APPLY, 32'h3);

    // snapshot, read back in SNAP and STATUS
    push_write(A_SNAP, 32'h3);
    push_read(A_SNAP, 32'h3);
    push_read(A_STATUS, 32'hC0, 32'hF0);
    bus_run();
    expect_equal("cycles of a snapshot and two reads", 32'(bus_cycles), 32'd4);
    wait_clear(A_SNAP, 32'h3);
    push_write(A_SNAP, 32'h1);
    push_read(A_STATUS, 32'h40, 32'hF0);
    push_write(A_SNAP, 32'hEEEE_EE02, 3'd0);
    push_read(A_SNAP, 32'h2, 32'h2);
    bus_run();
    wait_clear(A_SNAP, 32'h3);

    // staging registers and the interrupt enable
    timing = A_S1 + 12'h008;
    model_write(timing, 32'h0123_0456);
    push_read(timing, 32'h0123_0456);
    model_write(A_IRQ_ENABLE, 32'h0000_0A5A);
    push_read(A_IRQ_ENABLE, 32'h0000_0A5A);
    push_write(timing + 12'h2, 32'h0789_EEEE, 3'd1);
    push_read(timing, 32'h0789_0456);
    push_write(timing + 12'h1, 32'hEEEE_0AEE, 3'd0);
    push_read(timing, 32'h0789_0A56);
    push_write(A_IRQ_ENABLE + 12'h1, 32'hEEEE_05EE, 3'd0);
    push_read(A_IRQ_ENABLE, 32'h0000_055A);
    bus_run();
    model[word(timing)] = 32'h0789_0A56;
    model[word(A_IRQ_ENABLE)] = 32'h0000_055A;

    // interrupt status: W1C writes of words, bytes and halfwords, each read back at once
    write(A_IRQ_ENABLE, 32'h0);
    model[word(A_IRQ_ENABLE)] = 32'h0;
    link_pulse(0);
    link_pulse(4);
    link_pulse(7);
    @(posedge pix_clk);
    #1;
    ev_pix_src = 4'b0101;
    @(posedge pix_clk);
    #1;
    ev_pix_src = 4'b0000;
    hclk_step(8);
    read_check(A_IRQ_STATUS, 32'h0000_0591);
    push_write(A_IRQ_STATUS, 32'h0000_0010);
    push_read(A_IRQ_STATUS, 32'h0000_0581);
    push_write(A_IRQ_STATUS + 12'h1, 32'hFFFF_01FF, 3'd0);
    push_read(A_IRQ_STATUS, 32'h0000_0481);
    push_write(A_IRQ_STATUS, 32'hFFFF_0081, 3'd1);
    push_read(A_IRQ_STATUS, 32'h0000_0400);
    push_write(A_IRQ_STATUS + 12'h2, 32'hFFFF_FFFF, 3'd1);
    push_read(A_IRQ_STATUS, 32'h0000_0400);
    push_write(A_IRQ_STATUS, 32'h0000_0FFF);
    push_read(A_IRQ_STATUS, 32'h0000_0000);
    bus_run();
    expect_equal("cycles of ten back-to-back transfers", 32'(bus_cycles), 32'd11);
  endtask

  task automatic test_reset_mid_traffic();
    // state that the reset must remove, and a snapshot held busy by a stopped clock
    write(A_IRQ_ENABLE, 32'hFFF);
    write(A_STREAM_EN, 32'h3);
    link_run = 1'b0;
    write(A_SNAP, 32'h1);
    read_check(A_SNAP, 32'h1);
    ready_expected = 1'b0;

    fork
      begin
        for (int n = 0; n < 40; n++) begin
          push_write(A_S0 + 12'h014, 32'(n + 1));
        end
        bus_run();
      end
      begin
        hclk_step(12);
        #3;
        rst_n = 1'b0;
        hclk_step(4);
        rst_n = 1'b1;
      end
    join
    ready_expected = 1'b1;

    model_reset();
    model[word(A_S0 + 12'h014)] = 32'd40;
    for (int w = 0; w < 1024; w++) begin
      push_read(12'(4 * w), model[w], w == word(A_STATUS) ? 32'hFFFF_FFF8 : 32'hFFFF_FFFF);
    end
    bus_run();

    // the link domain stays in reset until its clock runs; an apply waits for it
    write(A_APPLY, 32'h1);
    hclk_step(20);
    read_check(A_APPLY, 32'h1);
    link_run = 1'b1;
    wait_clear(A_APPLY, 32'h1);
  endtask

  initial begin
    for (int k = 0; k < 20; k++) begin
      link_total[k] = 0;
    end
    for (int e = 0; e < EV_LINK_N; e++) begin
      ev_link_pulses[e] = 0;
    end
    for (int e = 0; e < EV_PIX_N; e++) begin
      ev_pix_pulses[e] = 0;
    end

    // in reset the slave is not ready
    #40;
    expect_equal("hreadyout in reset", 32'(ahb_hreadyout), 32'h0);

    $display("%s", "test_first_access");
    test_first_access();
    $display("%s", "test_reset_values");
    test_reset_values();
    $display("%s", "test_read_write");
    test_read_write();
    $display("%s", "test_idle_and_back_to_back");
    test_idle_and_back_to_back();
    $display("%s", "test_narrow_writes");
    test_narrow_writes();
    $display("%s", "test_apply");
    test_apply();
    $display("%s", "test_snapshot");
    test_snapshot();
    $display("%s", "test_events");
    test_events();
    $display("%s", "test_status");
    test_status();
    $display("%s", "test_read_after_write");
    test_read_after_write();
    $display("%s", "test_reset_mid_traffic");
    test_reset_mid_traffic();

    if (errors == 0) begin
      $display("PASS tb_ahb: %0d checks", checks);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_ahb: %0d of %0d checks failed", errors, checks);
    end
  end

  initial begin
    #3ms;
    $fatal(1, "FAIL tb_ahb: timeout");
  end

endmodule
