`timescale 1ns / 1ps

module scan_tb;

  `include "chains.svh"

  // clocks as read_chains.py numbers them
  localparam int CLOCKS = 3;
  localparam string CLOCK_NAME [CLOCKS] = '{"link_clk", "pix_clk", "hclk"};
  localparam real PERIOD_NS = 40.0;

  // one pattern segment holds more bits than the longest chain
  localparam int SEGMENT = CHAIN_LENGTH_MAX + 64;
  localparam int STREAM = 6 * SEGMENT;
  localparam int WALKING_ONE = SEGMENT;
  localparam int WALKING_ZERO = 3 * SEGMENT;

  // cycles in which the clocks pulse one at a time, so that each chain is seen to shift on its own clock
  localparam int PROBE_START = 4 * SEGMENT + SEGMENT / 4;
  localparam int PROBE_CYCLES = 48;
  localparam int ERRORS_SHOWN = 10;

  logic        link_clk = 1'b0;
  logic        pix_clk = 1'b0;
  logic        hclk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire  [95:0] fwd_out;
  wire  [23:0] pnl0_rgb;
  wire  [23:0] pnl1_rgb;
  wire  [23:0] pll_ffw;
  wire  [31:0] ahb_hrdata;
  wire         pnl0_de;
  wire         pnl0_hs;
  wire         pnl0_vs;
  wire         pnl1_de;
  wire         pnl1_hs;
  wire         pnl1_vs;
  wire         pll_ffw_upd;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;

  // shift mode, reset released
  cyllene_des dut (
    .link_clk      (link_clk),
    .pix_clk       (pix_clk),
    .hclk          (hclk),
    .rst_n         (1'b1),
    .phy_data      (40'd0),
    .phy_valid     (1'b0),
    .fwd_in        (96'd0),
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
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  logic stream [CHAIN_COUNT][STREAM];
  int   shifts [CHAIN_COUNT];
  int   errors [CHAIN_COUNT];
  int   one_length [CHAIN_COUNT];
  int   zero_length [CHAIN_COUNT];
  logic [CLOCKS-1:0] pulse;
  int   failures;

  // pattern per chain: flush, walking one, walking zero, random, flush
  task automatic build_streams();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int bit_index = 0; bit_index < STREAM; bit_index++) begin
        case (bit_index / SEGMENT)
          0, 1: stream[chain][bit_index] = (bit_index == WALKING_ONE);
          2, 3: stream[chain][bit_index] = (bit_index != WALKING_ZERO);
          4: stream[chain][bit_index] = 1'($urandom);
          default: stream[chain][bit_index] = 1'b0;
        endcase
      end
    end
  endtask

  function automatic logic [CLOCKS-1:0] pulses(int cycle);
    int step;
    step = cycle - PROBE_START;
    if (step >= 0 && step < PROBE_CYCLES) begin
      return (step % 4 == 3) ? '0 : CLOCKS'(1 << (step % 4));
    end
    return '1;
  endfunction

  task automatic check_outputs();
    int position;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      position = shifts[chain] - CHAIN_LENGTH[chain];
      if (scan_out[chain] === 1'b1 && one_length[chain] < 0 && shifts[chain] > WALKING_ONE) begin
        one_length[chain] = shifts[chain] - WALKING_ONE;
      end
      if (scan_out[chain] === 1'b0 && zero_length[chain] < 0 && shifts[chain] > WALKING_ZERO) begin
        zero_length[chain] = shifts[chain] - WALKING_ZERO;
      end
      if (position >= 0 && position < STREAM && scan_out[chain] !== stream[chain][position]) begin
        errors[chain]++;
        if (errors[chain] <= ERRORS_SHOWN) begin
          $display("chain %0d: scan_out after %0d shifts is %b, bit %0d went in as %b", chain, shifts[chain],
                   scan_out[chain], position, stream[chain][position]);
        end
      end
    end
  endtask

  function automatic bit finished();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (shifts[chain] < STREAM) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    if (CHAIN_COUNT != $bits(scan_in)) begin
      $fatal(1, "the chain file has %0d chains for %0d scan ports", CHAIN_COUNT, $bits(scan_in));
    end
    build_streams();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      shifts[chain] = 0;
      errors[chain] = 0;
      one_length[chain] = -1;
      zero_length[chain] = -1;
      scan_in[chain] = stream[chain][0];
    end

    // the clocks rise in the middle of each cycle, and outputs are checked and inputs changed after they fall
    for (int cycle = 0; !finished(); cycle++) begin
      pulse = pulses(cycle);
      #(PERIOD_NS / 2);
      {hclk, pix_clk, link_clk} = pulse;
      #(PERIOD_NS / 2);
      {hclk, pix_clk, link_clk} = '0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        shifts[chain] += pulse[CHAIN_CLOCK[chain]];
      end
      #1;
      check_outputs();
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = (shifts[chain] < STREAM) ? stream[chain][shifts[chain]] : 1'b0;
      end
    end

    failures = 0;
    $display("chain     clock  length  walking one  walking zero  mismatches  result");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic bit pass = errors[chain] == 0 && one_length[chain] == CHAIN_LENGTH[chain]
                           && zero_length[chain] == CHAIN_LENGTH[chain];
      $display("%5d  %8s  %6d  %11d  %12d  %10d  %s", chain, CLOCK_NAME[CHAIN_CLOCK[chain]], CHAIN_LENGTH[chain],
               one_length[chain], zero_length[chain], errors[chain], pass ? "pass" : "FAIL");
      failures += !pass;
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d shifts each", CHAIN_COUNT, STREAM);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
