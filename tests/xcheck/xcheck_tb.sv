`timescale 1ns / 1ps

module xcheck_tb;

  localparam real LINK_HALF_NS = 4.255;
  localparam real PIX_HALF_NS = 5.0;
  localparam real HCLK_HALF_NS = 10.0;

  // reset covers five hclk, ten pix_clk and twelve link_clk cycles, and is released between edges
  localparam real RESET_NS = 103.3;
  localparam int  IDLE_CYCLES = 40;
  localparam int  READ_WORDS = 1024;

  localparam int CLOCK_LINK = 0;
  localparam int CLOCK_PIX = 1;
  localparam int CLOCK_HCLK = 2;
  localparam string CLOCK_NAME [3] = '{"link_clk", "pix_clk", "hclk"};

  // outputs, grouped by the clock that samples them
  localparam int PORTS = 16;
  localparam string PORT_NAME [PORTS] = '{
    "fwd_out",
    "pnl0_rgb", "pnl0_de", "pnl0_hs", "pnl0_vs",
    "pnl1_rgb", "pnl1_de", "pnl1_hs", "pnl1_vs",
    "pll_ffw", "pll_ffw_upd",
    "ahb_hrdata", "ahb_hreadyout", "ahb_hresp", "irq", "scan_out"
  };
  localparam int PORT_CLOCK [PORTS] = '{
    CLOCK_LINK,
    CLOCK_PIX, CLOCK_PIX, CLOCK_PIX, CLOCK_PIX,
    CLOCK_PIX, CLOCK_PIX, CLOCK_PIX, CLOCK_PIX,
    CLOCK_PIX, CLOCK_PIX,
    CLOCK_HCLK, CLOCK_HCLK, CLOCK_HCLK, CLOCK_HCLK, CLOCK_HCLK
  };

  logic        link_clk = 1'b0;
  logic        pix_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;

  logic [95:0] fwd_in = '0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic [2:0]  ahb_hsize = 3'd2;

  wire  [95:0] fwd_out;
  wire  [23:0] pnl0_rgb;
  wire         pnl0_de;
  wire         pnl0_hs;
  wire         pnl0_vs;
  wire  [23:0] pnl1_rgb;
  wire         pnl1_de;
  wire         pnl1_hs;
  wire         pnl1_vs;
  wire  [23:0] pll_ffw;
  wire         pll_ffw_upd;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;
  wire  [7:0]  scan_out;

  // functional mode, no link words, reads only on the bus
  cyllene_des dut (
    .link_clk      (link_clk),
    .pix_clk       (pix_clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .phy_data      (40'd0),
    .phy_valid     (1'b0),
    .fwd_in        (fwd_in),
    .fwd_out       (fwd_out),
    .pnl0_rgb      (pnl0_rgb),
    .pnl0_de       (pnl0_de),
    .pnl0_hs       (pnl0_hs),
    .pnl0_vs       (pnl0_vs),
    .pnl1_rgb      (pnl1_rgb),
    .pnl1_de       (pnl1_de),
    .pnl1_hs       (pnl1_hs),
    .pnl1_vs       (pnl1_vs),
    .pll_ffw       (pll_ffw),
    .pll_ffw_upd   (pll_ffw_upd),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #(LINK_HALF_NS) link_clk = ~link_clk;

  initial begin
    #1.3;
    forever #(PIX_HALF_NS) pix_clk = ~pix_clk;
  end

  initial begin
    #2.7;
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  // samples on falling edges, from the first one on
  int  reset_samples [PORTS];
  int  reset_unknown [PORTS];
  int  after_samples [PORTS];
  int  after_unknown [PORTS];
  real first_unknown [PORTS];

  function automatic void sample(int port, bit unknown);
    if (rst_n !== 1'b1) begin
      reset_samples[port]++;
      reset_unknown[port] += unknown;
    end else begin
      after_samples[port]++;
      after_unknown[port] += unknown;
    end
    if (unknown && first_unknown[port] < 0.0) begin
      first_unknown[port] = $realtime;
    end
  endfunction

  always @(negedge link_clk) begin
    sample(0, $isunknown(fwd_out));
    fwd_in <= {$random, $random, $random};
  end

  always @(negedge pix_clk) begin
    sample(1, $isunknown(pnl0_rgb));
    sample(2, $isunknown(pnl0_de));
    sample(3, $isunknown(pnl0_hs));
    sample(4, $isunknown(pnl0_vs));
    sample(5, $isunknown(pnl1_rgb));
    sample(6, $isunknown(pnl1_de));
    sample(7, $isunknown(pnl1_hs));
    sample(8, $isunknown(pnl1_vs));
    sample(9, $isunknown(pll_ffw));
    sample(10, $isunknown(pll_ffw_upd));
  end

  always @(negedge hclk) begin
    sample(11, $isunknown(ahb_hrdata));
    sample(12, $isunknown(ahb_hreadyout));
    sample(13, $isunknown(ahb_hresp));
    sample(14, $isunknown(irq));
    sample(15, $isunknown(scan_out));
  end

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge hclk);
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'd0;
    end
  endtask

  int failures;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      reset_samples[port] = 0;
      reset_unknown[port] = 0;
      after_samples[port] = 0;
      after_unknown[port] = 0;
      first_unknown[port] = -1.0;
    end

    // asserted at the start, so that every asynchronous clear acts before the first clock edge
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;

    // every word of the address space read back to back, once the slave is ready
    idle(IDLE_CYCLES);
    for (int word = 0; word < READ_WORDS; word++) begin
      @(negedge hclk);
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'd2;
      ahb_haddr <= 12'(4 * word);
    end
    idle(IDLE_CYCLES);

    failures = 0;
    $display("         port     clock  in reset  unknown  after reset  unknown  result");
    for (int port = 0; port < PORTS; port++) begin
      automatic bit pass = reset_unknown[port] == 0 && after_unknown[port] == 0;
      $display("%13s  %8s  %8d  %7d  %11d  %7d  %s", PORT_NAME[port], CLOCK_NAME[PORT_CLOCK[port]],
               reset_samples[port], reset_unknown[port], after_samples[port], after_unknown[port],
               pass ? "pass" : "FAIL");
      if (!pass) begin
        $error("%s is unknown from %.1f ns", PORT_NAME[port], first_unknown[port]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("XCHECK PASS: %0d outputs known in and after reset", PORTS);
    end else begin
      $display("XCHECK FAIL: %0d of %0d outputs unknown", failures, PORTS);
    end
    $finish;
  end

endmodule
