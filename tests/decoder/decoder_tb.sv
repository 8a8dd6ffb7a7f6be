`timescale 1ns / 1ps

// unit bench of the link front end, the decoder and the descrambler
module decoder_tb;

  `include "sizes.vh"

  localparam int RECORD = 101;
  localparam int FEC_LATENCY = 63;
  localparam int LATENCY_LIMIT = 64;
  localparam logic [39:0] MARKER = 40'hA7F23C58E1;
  localparam int SATURATION_PAIRS = 65540;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = ~clk;

  // design under test, wired as in the top level
  logic [39:0] phy_data = '0;
  logic        phy_valid = 1'b0;
  logic        cnt_clear = 1'b0;
  logic        scan_en = 1'b0;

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

  cyl_rx_front u_rx_front (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .cnt_clear      (cnt_clear),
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
    .clk              (clk),
    .rst_n            (rst_n),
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
    .cnt_clear        (cnt_clear),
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
    .clk        (clk),
    .rst_n      (rst_n),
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

  // vectors
  logic [63:0] stimulus [LINES];
  logic [63:0] expected [CODEWORDS * RECORD];
  logic [63:0] checks [CHECKS];
  logic [39:0] saturation [100];

  int errors = 0;
  bit checking = 1'b0;

  // edge k samples stimulus line k; the monitors read the count at the falling edge
  int edge_index = -1;
  bit counting = 1'b0;

  always @(posedge clk) begin
    if (counting) begin
      edge_index <= edge_index + 1;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL edge %0d: %s", edge_index, message);
    end
  endtask

  // front-end outputs against the reference, edge by edge
  always @(negedge clk) begin
    if (checking && edge_index >= 0 && edge_index < LINES) begin
      logic [4:0] want;
      logic [4:0] seen;
      want = stimulus[edge_index][52:48];
      seen = {fe_abort, ev_discard, ev_lock_gained, ev_lock_lost, stat_locked};
      if (seen !== want) begin
        fail($sformatf("front end {abort, discard, gained, lost, locked} = %b, expected %b", seen, want));
      end
      if (stimulus[edge_index][45]) begin
        check_counters();
      end
    end
  end

  int check_index = 0;

  task automatic check_counters();
    logic [63:0] seen;
    seen = {cnt_lock_loss, cnt_discard, cnt_cw_corrected, cnt_cw_uncorr};
    if (seen !== checks[check_index]) begin
      fail($sformatf("counters {lock loss, discard, corrected, uncorrectable} = %h, expected %h", seen,
                     checks[check_index]));
    end
    check_index++;
  endtask

  // decoder output: each codeword in order, its latency and its tags
  int dec_codeword = 0;
  int dec_word = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;

  always @(negedge clk) begin
    if (checking) begin
      logic [63:0] header;
      int latency;
      if (ev_uncorr !== (dec_first && dec_uncorr)) begin
        fail("ev_uncorr does not mark the first word of a flagged codeword");
      end
      if (dec_valid) begin
        if (dec_codeword >= CODEWORDS) begin
          fail("a codeword more than the reference delivers");
        end else begin
          header = expected[dec_codeword * RECORD];
          if (dec_word == 0) begin
            latency = edge_index - int'(header[63:32]);
            latency_min = latency < latency_min ? latency : latency_min;
            latency_max = latency > latency_max ? latency : latency_max;
            if (latency != FEC_LATENCY) begin
              fail($sformatf("codeword %0d leaves %0d cycles after its word 0", dec_codeword, latency));
            end
          end
          if (dec_first !== (dec_word == 0) || dec_last !== (dec_word == 49)) begin
            fail($sformatf("codeword %0d word %0d: first %b last %b", dec_codeword, dec_word, dec_first, dec_last));
          end
          if (dec_resync !== header[0] || dec_uncorr !== header[1]) begin
            fail($sformatf("codeword %0d word %0d: resync %b uncorrectable %b, expected %b %b", dec_codeword,
                           dec_word, dec_resync, dec_uncorr, header[0], header[1]));
          end
          if (dec_data !== expected[dec_codeword * RECORD + 1 + dec_word][39:0]) begin
            fail($sformatf("codeword %0d word %0d: %h, expected %h", dec_codeword, dec_word, dec_data,
                           expected[dec_codeword * RECORD + 1 + dec_word][39:0]));
          end
          dec_word++;
          if (dec_word == 50) begin
            dec_word = 0;
            dec_codeword++;
          end
        end
      end else if (dec_word != 0) begin
        fail($sformatf("codeword %0d stops after %0d words", dec_codeword, dec_word));
        dec_word = 0;
        dec_codeword++;
      end
    end
  end

  // descrambler output, one cycle behind
  int ds_codeword = 0;
  int ds_word = 0;

  always @(negedge clk) begin
    if (checking && ds_valid) begin
      if (ds_codeword < CODEWORDS) begin
        logic [63:0] header;
        header = expected[ds_codeword * RECORD];
        if (ds_data !== expected[ds_codeword * RECORD + 51 + ds_word][39:0]) begin
          fail($sformatf("descrambled codeword %0d word %0d: %h, expected %h", ds_codeword, ds_word, ds_data,
                         expected[ds_codeword * RECORD + 51 + ds_word][39:0]));
        end
        if (ds_first !== (ds_word == 0) || ds_last !== (ds_word == 49) || ds_resync !== header[0] ||
            ds_uncorr !== header[1]) begin
          fail($sformatf("descrambled codeword %0d word %0d: tags", ds_codeword, ds_word));
        end
      end
      ds_word++;
      if (ds_word == 50) begin
        ds_word = 0;
        ds_codeword++;
      end
    end
  end

  // outputs at rest, as after reset
  task automatic check_rest(input string phase);
    if ({fe_valid, fe_first, fe_last, fe_resync, fe_abort, stat_locked, ev_lock_lost, ev_lock_gained, ev_discard,
         dec_valid, dec_first, dec_last, dec_resync, dec_uncorr, ev_uncorr, ds_valid} !== '0 ||
        {cnt_lock_loss, cnt_discard, cnt_cw_corrected, cnt_cw_uncorr} !== '0) begin
      fail($sformatf("outputs not at rest %s", phase));
    end
  endtask

  int reset_edge = 1 << 30;
  int lock_gained_edge = 0;
  int dec_seen_after_reset = 0;

  always @(negedge clk) begin
    if (edge_index >= reset_edge) begin
      if (ev_lock_gained && lock_gained_edge == 0) begin
        lock_gained_edge = edge_index;
      end
      if (dec_valid && edge_index < reset_edge + 103 + FEC_LATENCY) begin
        dec_seen_after_reset++;
      end
    end
  end

  // stimulus
  task automatic drive_line(input logic [63:0] line);
    phy_valid = line[40];
    phy_data  = line[39:0];
    cnt_clear = line[44];
  endtask

  task automatic next_edge();
    @(negedge clk);
  endtask

  task automatic send_frame(input int codeword);
    drive_line({24'h000001, MARKER});
    next_edge();
    for (int w = 0; w < 50; w++) begin
      drive_line({24'h000001, saturation[50 * codeword + w]});
      next_edge();
    end
  endtask

  initial begin
    $readmemh("stimulus.hex", stimulus);
    $readmemh("expected.hex", expected);
    $readmemh("checks.hex", checks);
    $readmemh("saturation.hex", saturation);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    counting = 1'b1;

    // the vectors: edge k samples line k
    for (int line = 0; line < LINES; line++) begin
      drive_line(stimulus[line]);
      next_edge();
    end
    drive_line('0);
    repeat (FEC_LATENCY + 10) next_edge();
    checking = 1'b0;

    if (dec_codeword != CODEWORDS || ds_codeword != CODEWORDS) begin
      fail($sformatf("%0d and %0d codewords out of the decoder and descrambler, expected %0d", dec_codeword,
                     ds_codeword, CODEWORDS));
    end
    if (check_index != CHECKS) begin
      fail($sformatf("%0d counter checks, expected %0d", check_index, CHECKS));
    end
    $display("%0d codewords decoded and descrambled, %0d counter checks", dec_codeword, check_index);
    if (latency_min == latency_max) begin
      $display("FEC latency D = %0d cycles, from the west port register to the decoder output", latency_min);
    end else begin
      fail($sformatf("FEC latency varies from %0d to %0d cycles", latency_min, latency_max));
    end
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("FEC latency %0d exceeds %0d cycles", latency_max, LATENCY_LIMIT));
    end

    // reset in mid-traffic: the codewords in flight are dropped and every output returns to rest
    for (int frame = 0; frame < 5; frame++) begin
      send_frame(frame % 2);
    end
    for (int w = 0; w < 20; w++) begin
      drive_line({24'h000001, saturation[w]});
      next_edge();
    end
    #2 rst_n = 1'b0;
    #1 check_rest("in reset");
    repeat (3) next_edge();
    check_rest("in reset");
    rst_n = 1'b1;

    // a marker in the first cycle after reset, then counter saturation with corrected and flagged codewords in turn
    reset_edge = edge_index + 1;
    for (int pair = 0; pair < SATURATION_PAIRS; pair++) begin
      if (pair == 2) begin
        if (dec_seen_after_reset != 0) begin
          fail("a codeword from before the reset left the decoder");
        end
        if (lock_gained_edge != reset_edge + 103) begin
          fail($sformatf("lock gained at edge %0d after reset, expected %0d", lock_gained_edge - reset_edge, 103));
        end
      end
      send_frame(0);
      send_frame(1);
    end
    drive_line('0);
    repeat (FEC_LATENCY + 10) next_edge();
    if (cnt_cw_corrected !== 16'hFFFF || cnt_cw_uncorr !== 16'hFFFF) begin
      fail($sformatf("decoder counters %h %h after %0d codewords of each kind, expected ffff", cnt_cw_corrected,
                     cnt_cw_uncorr, SATURATION_PAIRS));
    end
    if (cnt_discard !== 16'd1) begin
      fail($sformatf("discard counter %0d after the saturation run, expected 1", cnt_discard));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      // a non-zero exit code, so that make stops
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
  end

  // watchdog
  initial begin
    #2s;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
