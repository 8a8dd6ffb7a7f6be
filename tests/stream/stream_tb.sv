`timescale 1ps/1ps

module stream_tb;

  import cyl_pkg::*;

  // small panel whose frame ends inside a word: 203 x 10 active, 227 x 16 total
  parameter int H_ACTIVE = 203;
  localparam int H_FRONT  = 6;
  localparam int H_SYNC   = 8;
  localparam int H_BACK   = 10;
  localparam int V_ACTIVE = 10;
  localparam int V_FRONT  = 2;
  localparam int V_SYNC   = 2;
  localparam int V_BACK   = 2;
  localparam int H_TOTAL  = H_ACTIVE + H_FRONT + H_SYNC + H_BACK;
  localparam int V_TOTAL  = V_ACTIVE + V_FRONT + V_SYNC + V_BACK;
  localparam int FRAME    = H_ACTIVE * V_ACTIVE;

  localparam logic [23:0] FILL = 24'hF12E5C;

  // clocks of unrelated periods
  parameter int LINK_HALF_PS = 4255;
  parameter int PIX_HALF_PS  = 5000;
  localparam real LINE_PS     = real'(H_TOTAL) * 2.0 * PIX_HALF_PS;

  // source frames and the frames that carry faults
  localparam int NUM_FRAMES      = 30;
  localparam int UNDERFLOW_FRAME = 5;
  localparam int HELD_FRAME      = 8;
  localparam int OVERFLOW_FRAME  = 10;
  localparam int RESTART_FRAME   = 14;
  localparam int DISABLE_FRAME   = 18;
  localparam int RESET_FRAME     = 25;

  // a lost packet of 340 pixels: the skip at the start of line 4, then pixels at the full rate in the next cycle
  localparam int LONG_SKIP      = 340;
  localparam int LONG_SKIP_LINE = 4;

  function automatic bit long_skip_frame(input int frame);
    return (frame == 3) || (frame == 23);
  endfunction

  logic link_clk   = 1'b0;
  logic pix_clk    = 1'b0;
  logic rst_link_n = 1'b1;
  logic rst_pix_n  = 1'b1;

  always #(LINK_HALF_PS) link_clk = ~link_clk;
  always #(PIX_HALF_PS) pix_clk = ~pix_clk;

  // link side inputs
  logic [1:0]  rt_pix_count   = '0;
  logic [47:0] rt_pix_data    = '0;
  logic        rt_skip        = 1'b0;
  logic [20:0] rt_skip_count  = '0;
  logic        rt_frame_start = 1'b0;
  logic        link_enable    = 1'b0;
  logic        cnt_clear_link = 1'b0;

  // pixel side configuration
  logic               pix_enable    = 1'b0;
  logic               cfg_update    = 1'b0;
  logic               cnt_clear_pix = 1'b0;
  logic [PANEL_W-1:0] cfg_panel;

  assign cfg_panel = {
    1'b1,
    1'b0,
    12'(V_BACK),
    12'(V_SYNC),
    12'(V_FRONT),
    12'(V_ACTIVE),
    12'(H_BACK),
    12'(H_SYNC),
    12'(H_FRONT),
    12'(H_ACTIVE)
  };

  // device under test: one stream as the top level connects it
  logic        ev_overflow;
  logic [15:0] cnt_overflow;
  logic [9:0]  occupancy;
  logic        aligned;
  logic        line_strobe;
  logic [23:0] pnl_rgb;
  logic        pnl_de;
  logic        pnl_hs;
  logic        pnl_vs;
  logic        ev_underflow;
  logic        ev_realign;
  logic [15:0] cnt_underflow;
  logic [15:0] cnt_realign;

  stream_path u_stream (
    .link_clk       (link_clk),
    .pix_clk        (pix_clk),
    .rst_link_n     (rst_link_n),
    .rst_pix_n      (rst_pix_n),
    .link_enable    (link_enable),
    .pix_enable     (pix_enable),
    .cfg_update     (cfg_update),
    .cfg_panel      (cfg_panel),
    .cfg_fill       (FILL),
    .rt_pix_count   (rt_pix_count),
    .rt_pix_data    (rt_pix_data),
    .rt_skip        (rt_skip),
    .rt_skip_count  (rt_skip_count),
    .rt_frame_start (rt_frame_start),
    .cnt_clear_link (cnt_clear_link),
    .cnt_clear_pix  (cnt_clear_pix),
    .ev_overflow    (ev_overflow),
    .cnt_overflow   (cnt_overflow),
    .occupancy      (occupancy),
    .aligned        (aligned),
    .line_strobe    (line_strobe),
    .pnl_rgb        (pnl_rgb),
    .pnl_de         (pnl_de),
    .pnl_hs         (pnl_hs),
    .pnl_vs         (pnl_vs),
    .ev_underflow   (ev_underflow),
    .ev_realign     (ev_realign),
    .cnt_underflow  (cnt_underflow),
    .cnt_realign    (cnt_realign)
  );

  // clock tracking on this stream as the master
  logic [23:0] pll_ffw;
  logic        pll_ffw_upd;

  cyl_clk_track u_track (
    .clk          (pix_clk),
    .rst_n        (rst_pix_n),
    .cfg_enable   (1'b1),
    .cfg_master   (1'b0),
    .cfg_kp_shift (RST_TRK_KP),
    .cfg_ki_shift (RST_TRK_KI),
    .cfg_nominal  (RST_TRK_NOMINAL),
    .cfg_ffw_min  (RST_TRK_MIN),
    .cfg_ffw_max  (RST_TRK_MAX),
    .stream_en    ({1'b0, pix_enable}),
    .occupancy0   (occupancy),
    .occupancy1   (10'd0),
    .aligned0     (aligned),
    .aligned1     (1'b0),
    .line_strobe0 (line_strobe),
    .line_strobe1 (1'b0),
    .pll_ffw      (pll_ffw),
    .pll_ffw_upd  (pll_ffw_upd)
  );

  // second clock tracking instance on random inputs
  logic        rand_enable    = 1'b0;
  logic        rand_master    = 1'b0;
  logic [3:0]  rand_kp        = 4'd9;
  logic [3:0]  rand_ki        = 4'd8;
  logic [23:0] rand_nominal   = RST_TRK_NOMINAL;
  logic [23:0] rand_min       = RST_TRK_MIN;
  logic [23:0] rand_max       = RST_TRK_MAX;
  logic [1:0]  rand_stream_en = 2'b11;
  logic [9:0]  rand_occ0      = '0;
  logic [9:0]  rand_occ1      = '0;
  logic        rand_aligned0  = 1'b0;
  logic        rand_aligned1  = 1'b0;
  logic        rand_strobe0   = 1'b0;
  logic        rand_strobe1   = 1'b0;
  logic [23:0] rand_ffw;
  logic        rand_ffw_upd;

  cyl_clk_track u_track_rand (
    .clk          (pix_clk),
    .rst_n        (rst_pix_n),
    .cfg_enable   (rand_enable),
    .cfg_master   (rand_master),
    .cfg_kp_shift (rand_kp),
    .cfg_ki_shift (rand_ki),
    .cfg_nominal  (rand_nominal),
    .cfg_ffw_min  (rand_min),
    .cfg_ffw_max  (rand_max),
    .stream_en    (rand_stream_en),
    .occupancy0   (rand_occ0),
    .occupancy1   (rand_occ1),
    .aligned0     (rand_aligned0),
    .aligned1     (rand_aligned1),
    .line_strobe0 (rand_strobe0),
    .line_strobe1 (rand_strobe1),
    .pll_ffw      (rand_ffw),
    .pll_ffw_upd  (rand_ffw_upd)
  );

  // results
  int checks_failed = 0;
  int checks_passed = 0;
  int errors        = 0;

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) begin
      checks_passed++;
      $display("PASS %s: %s", name, detail);
    end else begin
      checks_failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  task automatic error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t ps: %s", $time, text);
    end
  endtask

  // byte stream as sent, -1 marks a skipped byte; positions of each frame start
  int model_bytes[$];
  int fs_position[int];

  function automatic logic [23:0] pixel_value(input int frame, input int line, input int x);
    return {8'(frame), 8'(line), 8'(x)};
  endfunction

  // length of the skip that starts at a pixel of a frame, 0 for none
  function automatic int skip_length(input int frame, input int index);
    int line;
    int x;
    line = index / H_ACTIVE;
    x    = index % H_ACTIVE;
    if ((line == 1) && (x == 7 + (frame % 5))) begin
      return 1 + (frame % 9);
    end
    if ((line == 2) && (x == 100)) begin
      return 1 + ((frame * 7) % 13);
    end
    if ((frame % 4 == 2) && (line == 3) && (x == 150)) begin
      return 50 + 21;
    end
    if ((frame % 4 == 3) && (line == 6) && (x == 20)) begin
      return 300;
    end
    if ((line == 8) && (x == H_ACTIVE - 3)) begin
      return 3;
    end
    if (long_skip_frame(frame) && (line == LONG_SKIP_LINE) && (x == 0)) begin
      return LONG_SKIP;
    end
    return 0;
  endfunction

  // source: one router command a link cycle
  task automatic link_cycle(input logic [1:0] count, input logic [47:0] data,
                            input logic skip, input logic [20:0] skip_count, input logic frame_start);
    @(negedge link_clk);
    rt_pix_count   = count;
    rt_pix_data    = data;
    rt_skip        = skip;
    rt_skip_count  = skip_count;
    rt_frame_start = frame_start;
  endtask

  int source_frame = 0;
  int source_line  = 0;
  int skip_until   = 0;
  bit source_done  = 1'b0;

  // byte positions of each long skip: its first byte, the first byte after it and the end of the pixels that follow,
  // and the pixels of each that the checker saw match
  int long_first[$];
  int long_after[$];
  int long_end[$];
  int long_fill_seen[int];
  int long_next_seen[int];

  // the rest of the line where a long skip ends, two pixels in every cycle from the cycle after the skip
  task automatic send_after_long_skip(input int frame, input int first_index);
    int          index;
    int          last;
    int          count;
    logic [47:0] data;
    index = first_index;
    last  = (first_index / H_ACTIVE + 1) * H_ACTIVE;
    long_after.push_back(model_bytes.size());
    while (index < last) begin
      count = (index + 1 < last) ? 2 : 1;
      data  = {pixel_value(frame, index / H_ACTIVE, index % H_ACTIVE),
               pixel_value(frame, (index + 1) / H_ACTIVE, (index + 1) % H_ACTIVE)};
      if (count == 1) begin
        data[23:0] = '0;
      end
      link_cycle(2'(count), data, 1'b0, 21'd0, 1'b0);
      for (int p = 0; p < count; p++) begin
        model_bytes.push_back(int'(data[47 - 24*p -: 8]));
        model_bytes.push_back(int'(data[39 - 24*p -: 8]));
        model_bytes.push_back(int'(data[31 - 24*p -: 8]));
      end
      index += count;
    end
    long_end.push_back(model_bytes.size());
    skip_until = last;
  endtask

  task automatic send_line(input int frame, input int line);
    int  x;
    int  index;
    int  count;
    int  length;
    bit  first;
    logic [47:0] data;
    x     = 0;
    first = (line == 0);

    // a one-pixel frame cut short by the held frame: its skip overflows, and the held frame starts
    // while the first frame start is still held
    if ((frame == HELD_FRAME) && first) begin
      data = {pixel_value(200, 0, 0), 24'd0};
      link_cycle(2'd1, data, 1'b0, 21'd0, 1'b1);
      for (int c = 0; c < 3; c++) begin
        model_bytes.push_back(int'(data[47 - 8*c -: 8]));
      end
      link_cycle(2'd0, 48'd0, 1'b1, 21'(FRAME - 1), 1'b0);
    end

    if (first) begin
      fs_position[frame] = model_bytes.size();
      skip_until         = 0;
    end
    while (x < H_ACTIVE) begin
      index = line * H_ACTIVE + x;
      if (index < skip_until) begin
        x++;
        continue;
      end
      length = first ? 0 : skip_length(frame, index);
      if (length > 0) begin
        link_cycle(2'd0, 48'd0, 1'b1, 21'(length), 1'b0);
        if (length == LONG_SKIP) begin
          long_fill_seen[long_first.size()] = 0;
          long_next_seen[long_first.size()] = 0;
          long_first.push_back(model_bytes.size());
        end
        for (int i = 0; i < 3 * length; i++) begin
          model_bytes.push_back(-1);
        end
        skip_until = index + length;
        if (length == LONG_SKIP) begin
          send_after_long_skip(frame, skip_until);
        end
        x++;
        continue;
      end
      if (!first && ($urandom_range(0, 9) == 0)) begin
        link_cycle(2'd0, 48'd0, 1'b0, 21'd0, 1'b0);
        continue;
      end
      count = ($urandom_range(0, 4) == 0) ? 1 : 2;
      if ((x + 1 >= H_ACTIVE) || (skip_length(frame, index + 1) > 0) || (index + 1 < skip_until)) begin
        count = 1;
      end
      data = {pixel_value(frame, line, x), pixel_value(frame, line, x + 1)};
      if (count == 1) begin
        data[23:0] = '0;
      end
      link_cycle(2'(count), data, 1'b0, 21'd0, first);
      for (int p = 0; p < count; p++) begin
        model_bytes.push_back(int'(data[47 - 24*p -: 8]));
        model_bytes.push_back(int'(data[39 - 24*p -: 8]));
        model_bytes.push_back(int'(data[31 - 24*p -: 8]));
      end
      first = 1'b0;
      x += count;
    end
    link_cycle(2'd0, 48'd0, 1'b0, 21'd0, 1'b0);
  endtask

  // frames on the panel's line period; faults shift the schedule or cut a frame
  initial begin : source
    real line_time;
    int  lines;
    bit  need_start;
    @(posedge rst_link_n);
    line_time  = 2.0e6;
    need_start = 1'b0;
    for (int frame = 0; frame < NUM_FRAMES; frame++) begin
      source_frame = frame;
      lines        = (frame == RESTART_FRAME) ? 5 : V_ACTIVE;
      for (int line = 0; line < lines; line++) begin
        source_line = line;
        if ((frame == UNDERFLOW_FRAME) && (line == 5)) begin
          line_time += 5.0 * LINE_PS;
        end
        if ((frame == OVERFLOW_FRAME) && (line == 2)) begin
          line_time -= 6.0 * LINE_PS;
        end
        while (real'($time) < line_time) begin
          @(posedge link_clk);
        end
        if (!link_enable) begin
          need_start = 1'b1;
        end else if (!need_start || (line == 0)) begin
          need_start = 1'b0;
          send_line(frame, line);
        end
        line_time += LINE_PS;
      end
      if (frame != RESTART_FRAME) begin
        line_time += real'(V_TOTAL - V_ACTIVE) * LINE_PS;
      end
    end
    source_done = 1'b1;
  end

  // checker: the panel shows the byte stream from the frame start it aligned to
  int  pix_cycle       = 0;
  int  raster          = -1;
  int  base            = 0;
  bit  tracking        = 1'b0;
  bit  base_known      = 1'b0;
  bit  aligned_prev    = 1'b0;
  int  frames_complete = 0;
  int  frame_errors    = 0;
  int  fill_checked    = 0;
  int  pixels_checked  = 0;
  int  underflow_fill  = 0;
  int  parked_at_end   = 0;
  int  parked_mid      = 0;
  int  align_count     = 0;
  int  first_align     = -1;
  int  reset_window    = 0;
  int  align_frame     = 0;
  bit  frame_shown[int];

  function automatic logic [23:0] expected_pixel(input int position, output bit known);
    logic [23:0] value;
    known = 1'b1;
    for (int c = 0; c < 3; c++) begin
      if (position + c >= model_bytes.size()) begin
        known = 1'b0;
        value[23 - 8*c -: 8] = '0;
      end else if (model_bytes[position + c] < 0) begin
        value[23 - 8*c -: 8] = FILL[23 - 8*c -: 8];
      end else begin
        value[23 - 8*c -: 8] = 8'(model_bytes[position + c]);
      end
    end
    return value;
  endfunction

  task automatic check_outputs();
    int  h;
    int  v;
    int  frame_index;
    int  n;
    bit  exp_de;
    bit  exp_hs;
    bit  exp_vs;
    bit  known;
    logic [23:0] exp_rgb;

    // the first pixel leaves two cycles after the raster starts
    if (aligned && !aligned_prev) begin
      tracking   = 1'b1;
      raster     = -2;
      base_known = 1'b0;
      align_count++;
      if (first_align < 0) begin
        first_align = pix_cycle;
      end
    end

    if (tracking && (raster >= 0)) begin
      h           = raster % H_TOTAL;
      v           = (raster / H_TOTAL) % V_TOTAL;
      frame_index = raster / (H_TOTAL * V_TOTAL);
      exp_de      = (h < H_ACTIVE) && (v < V_ACTIVE);
      exp_hs      = (h >= H_ACTIVE + H_FRONT) && (h < H_ACTIVE + H_FRONT + H_SYNC);
      exp_vs      = (v >= V_ACTIVE + V_FRONT) && (v < V_ACTIVE + V_FRONT + V_SYNC);
      if ((pnl_de !== exp_de) || (pnl_hs !== !exp_hs) || (pnl_vs !== exp_vs)) begin
        error($sformatf("sync at h=%0d v=%0d: de=%b hs=%b vs=%b", h, v, pnl_de, pnl_hs, pnl_vs));
        frame_errors++;
      end
      if (line_strobe !== (exp_de && (h == 0))) begin
        error($sformatf("line strobe %b at h=%0d v=%0d", line_strobe, h, v));
        frame_errors++;
      end
      if (exp_de) begin
        n = frame_index * FRAME + v * H_ACTIVE + h;
        if (!base_known) begin
          if (!fs_position.exists(int'(pnl_rgb[23:16]))) begin
            error($sformatf("first pixel %h names no frame", pnl_rgb));
          end else begin
            base        = fs_position[int'(pnl_rgb[23:16])];
            base_known  = 1'b1;
            align_frame = int'(pnl_rgb[23:16]);
          end
        end
        exp_rgb = expected_pixel(base + 3 * n, known);
        if (ev_underflow && (pnl_rgb == FILL)) begin
          underflow_fill++;
        end else if (!known) begin
          error($sformatf("pixel %0d shown before it was sent", n));
          frame_errors++;
        end else if (pnl_rgb !== exp_rgb) begin
          error($sformatf("pixel h=%0d v=%0d: %h, expected %h", h, v, pnl_rgb, exp_rgb));
          frame_errors++;
        end else begin
          pixels_checked++;
          if (model_bytes[base + 3 * n] < 0) begin
            fill_checked++;
          end
          for (int k = 0; k < long_first.size(); k++) begin
            if ((base + 3 * n >= long_first[k]) && (base + 3 * n < long_after[k])) begin
              long_fill_seen[k]++;
            end else if ((base + 3 * n >= long_after[k]) && (base + 3 * n < long_end[k])) begin
              long_next_seen[k]++;
            end
          end
        end
      end
      if ((h == H_TOTAL - 1) && (v == V_TOTAL - 1)) begin
        if (frame_errors == 0) begin
          frames_complete++;
          frame_shown[align_frame + frame_index] = 1'b1;
        end
        frame_errors = 0;
      end
    end else if (!tracking && (pix_cycle > 12)) begin
      if (pnl_de || !pnl_hs || pnl_vs || (pnl_rgb != 24'd0) || line_strobe) begin
        error("outputs not inactive while unaligned");
      end
    end

    // a raster that stops at the end of a frame shows its last position one cycle later, in blanking
    if (tracking && !aligned && aligned_prev) begin
      if (((raster + 2) % (H_TOTAL * V_TOTAL)) == 0) begin
        parked_at_end++;
      end else begin
        parked_mid++;
      end
      tracking     = 1'b0;
      frame_errors = 0;
    end

    if (tracking) begin
      raster++;
    end
    aligned_prev = aligned;
  endtask

  always @(negedge pix_clk) begin
    pix_cycle++;

    // outputs take reset values at once, and the polarity settles on the second clock after reset
    if (!rst_pix_n) begin
      reset_window = 4;
    end
    if (reset_window > 0) begin
      reset_window--;
      if (tracking) begin
        tracking = 1'b0;
        parked_mid++;
      end
      aligned_prev = aligned;
    end else begin
      check_outputs();
    end
  end

  // reference of the clock tracking equations
  typedef struct {
    int           due;
    logic [23:0]  ffw;
  } expect_t;

  class track_reference;
    longint integ;
    expect_t queue[$];
    int compared;
    int mismatches;
    int saturated_high;
    int saturated_low;

    function new();
      integ          = 0;
      compared       = 0;
      mismatches     = 0;
      saturated_high = 0;
      saturated_low  = 0;
    endfunction

    function void sample(input int now, input int occupancy, input int kp, input int ki,
                         input longint nominal, input longint ffw_min, input longint ffw_max);
      longint e;
      longint candidate;
      longint raw;
      expect_t item;
      e         = longint'(occupancy) - 256;
      candidate = integ + (e <<< ki);
      raw       = nominal + (e <<< kp) + (candidate >>> 8);
      if (raw > ffw_max) begin
        item.ffw = 24'(ffw_max);
        saturated_high++;
      end else if (raw < ffw_min) begin
        item.ffw = 24'(ffw_min);
        saturated_low++;
      end else begin
        item.ffw = 24'(raw);
        integ    = longint'(int'(candidate));
      end
      item.due = now + 4;
      queue.push_back(item);
    endfunction

    function void update(input int now, input logic [23:0] ffw, input string name);
      expect_t item;
      if (queue.size() == 0) begin
        mismatches++;
        $display("ERROR %s: update %0d without a sample", name, ffw);
        return;
      end
      item = queue.pop_front();
      compared++;
      if ((item.due != now) || (item.ffw != ffw)) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("ERROR %s: ffw %0d at cycle %0d, expected %0d at %0d", name, ffw, now, item.ffw, item.due);
        end
      end
    endfunction
  endclass

  track_reference stream_ref = new();
  track_reference rand_ref   = new();
  int rand_disabled_checks   = 0;
  int rand_disabled_errors   = 0;

  always @(negedge pix_clk) begin
    if (!rst_pix_n) begin
      stream_ref.integ = 0;
      stream_ref.queue.delete();
      rand_ref.integ = 0;
      rand_ref.queue.delete();
    end else begin
      if (line_strobe && aligned && pix_enable) begin
        stream_ref.sample(pix_cycle, int'(occupancy), int'(RST_TRK_KP), int'(RST_TRK_KI),
                          longint'(RST_TRK_NOMINAL), longint'(RST_TRK_MIN), longint'(RST_TRK_MAX));
      end
      if (pll_ffw_upd) begin
        stream_ref.update(pix_cycle, pll_ffw, "clock tracking");
      end
      if (rand_enable) begin
        if (rand_master ? (rand_strobe1 && rand_aligned1 && rand_stream_en[1])
                        : (rand_strobe0 && rand_aligned0 && rand_stream_en[0])) begin
          rand_ref.sample(pix_cycle, int'(rand_master ? rand_occ1 : rand_occ0), int'(rand_kp), int'(rand_ki),
                          longint'(rand_nominal), longint'(rand_min), longint'(rand_max));
        end
        if (rand_ffw_upd) begin
          rand_ref.update(pix_cycle, rand_ffw, "random tracking");
        end
      end else begin
        rand_ref.integ = 0;
        rand_ref.queue.delete();
        if (rand_ffw_upd) begin
          rand_disabled_checks++;
          if (rand_ffw != rand_nominal) begin
            rand_disabled_errors++;
          end
        end
      end
    end
  end

  // random stimulus: configuration changes only while no sample is in flight
  initial begin : random_track
    int gap;
    @(posedge rst_pix_n);
    repeat (10) @(negedge pix_clk);
    for (int i = 0; i < 6000; i++) begin
      gap = $urandom_range(8, 40);
      if ($urandom_range(0, 39) == 0) begin
        rand_enable  = ~rand_enable;
        rand_nominal = 24'($urandom_range(4000000, 12000000));
        repeat (3) @(negedge pix_clk);
        if (!rand_enable) begin
          rand_disabled_checks++;
          if (rand_ffw != rand_nominal) begin
            rand_disabled_errors++;
          end
        end
      end
      if ($urandom_range(0, 19) == 0) begin
        rand_master = ~rand_master;
        rand_kp     = 4'($urandom_range(0, 15));
        rand_ki     = 4'($urandom_range(0, 15));
        rand_min    = rand_nominal - 24'($urandom_range(0, 400000));
        rand_max    = rand_nominal + 24'($urandom_range(0, 400000));
      end
      rand_stream_en = 2'($urandom_range(1, 3));
      rand_aligned0  = $urandom_range(0, 7) != 0;
      rand_aligned1  = $urandom_range(0, 7) != 0;
      rand_occ0      = 10'($urandom_range(0, 512));
      rand_occ1      = 10'($urandom_range(0, 512));
      repeat (gap) @(negedge pix_clk);
      rand_strobe0 = $urandom_range(0, 7) != 0;
      rand_strobe1 = $urandom_range(0, 7) != 0;
      @(negedge pix_clk);
      rand_strobe0 = 1'b0;
      rand_strobe1 = 1'b0;
      repeat (6) @(negedge pix_clk);
    end
  end

  // clock gates of the stream while it is off
  int link_gclk_edges = 0;
  int pix_gclk_edges  = 0;

  always @(posedge u_stream.u_packer.gclk) begin
    link_gclk_edges++;
  end

  always @(posedge u_stream.u_stream_out.gclk) begin
    pix_gclk_edges++;
  end

  // test sequence
  initial begin : control
    int underflow_before;
    int realign_before;
    int link_edges_off;
    int pix_edges_off;
    bit pointers_clear;
    int frames_before_enable;
    int frames_after_enable;
    int parked_before;
    int frames_before_reset;
    int frames_after_reset;
    int align_before_reset;
    int parked_mid_before;
    int underflow_before_reset;
    int underflow_fill_before_reset;
    int overflow_before_reset;
    int realign_before_reset;
    int long_shown;
    string long_text;

    #1;
    rst_link_n = 1'b0;
    rst_pix_n  = 1'b0;
    repeat (5) @(negedge pix_clk);
    rst_link_n = 1'b1;
    rst_pix_n  = 1'b1;
    repeat (20) @(posedge pix_clk);
    @(negedge pix_clk);
    pix_enable = 1'b1;
    @(negedge link_clk);
    link_enable = 1'b1;

    // disable mid-line: the pixel side first, then the link side once parked
    wait ((source_frame == DISABLE_FRAME) && (source_line == 3));
    repeat (77) @(posedge pix_clk);
    parked_before = parked_at_end;
    realign_before = int'(cnt_realign);
    underflow_before = int'(cnt_underflow);
    @(negedge pix_clk);
    pix_enable = 1'b0;
    wait (!aligned);
    repeat (20) @(posedge link_clk);
    @(negedge link_clk);
    link_enable = 1'b0;
    repeat (200) @(posedge pix_clk);
    link_edges_off = link_gclk_edges;
    pix_edges_off  = pix_gclk_edges;
    pointers_clear = (u_stream.wr_ptr_gray == 10'd0) && u_stream.clr_req && u_stream.clr_ack && (occupancy == 10'd0);
    repeat (3000) @(posedge pix_clk);
    check("disable", (parked_at_end == parked_before + 1) && pointers_clear
                     && (int'(cnt_realign) == realign_before) && (int'(cnt_underflow) == underflow_before),
          $sformatf("parked at frame end %0d, pointers cleared %0b, realign %0d, underflow %0d",
                    parked_at_end - parked_before, pointers_clear, int'(cnt_realign) - realign_before,
                    int'(cnt_underflow) - underflow_before));
    check("clock gates", (link_gclk_edges == link_edges_off) && (pix_gclk_edges == pix_edges_off),
          $sformatf("edges while off: link %0d, pixel %0d", link_gclk_edges - link_edges_off,
                    pix_gclk_edges - pix_edges_off));
    frames_before_enable = frames_complete;
    @(negedge pix_clk);
    pix_enable = 1'b1;
    @(negedge link_clk);
    link_enable = 1'b1;

    // reset of both domains in mid-line, released at different times
    wait ((source_frame == RESET_FRAME) && (source_line == 4));
    repeat (131) @(posedge pix_clk);
    frames_before_reset    = frames_complete;
    align_before_reset     = align_count;
    parked_mid_before      = parked_mid;
    underflow_before_reset = int'(cnt_underflow);
    underflow_fill_before_reset = underflow_fill;
    overflow_before_reset  = int'(cnt_overflow);
    realign_before_reset   = int'(cnt_realign);
    #3;
    rst_link_n = 1'b0;
    rst_pix_n  = 1'b0;
    repeat (3) @(negedge pix_clk);
    rst_pix_n = 1'b1;
    repeat (7) @(negedge link_clk);
    rst_link_n = 1'b1;

    wait (source_done);
    repeat (4 * H_TOTAL * V_TOTAL) @(posedge pix_clk);
    frames_after_enable = frames_before_reset - frames_before_enable;
    frames_after_reset  = frames_complete - frames_before_reset;

    check("start-up", (first_align > 0) && (first_align < 3 * H_TOTAL * V_TOTAL),
          $sformatf("aligned after %0d pixel cycles", first_align));
    check("frames", (frames_complete >= 18) && (errors == 0),
          $sformatf("%0d frames complete, %0d pixels and %0d fill pixels checked, %0d errors",
                    frames_complete, pixels_checked, fill_checked, errors));
    check("skips", fill_checked >= 200, $sformatf("%0d skipped pixels read back as fill", fill_checked));
    long_shown = 0;
    long_text  = "";
    for (int k = 0; k < long_first.size(); k++) begin
      if ((long_fill_seen[k] == LONG_SKIP) && (long_next_seen[k] == (long_end[k] - long_after[k]) / 3)) begin
        long_shown++;
      end
      long_text = {long_text, $sformatf(", %0d fill and %0d next pixels", long_fill_seen[k], long_next_seen[k])};
    end
    check("long skip", (long_first.size() == 2) && (long_shown == 2),
          $sformatf("%0d of %0d skips of %0d pixels followed at the full rate shown in full%s", long_shown,
                    long_first.size(), LONG_SKIP, long_text));
    check("underflow", (underflow_before_reset == 1) && (underflow_fill_before_reset == 1),
          $sformatf("underflow count %0d, fill pixels at underflow %0d", underflow_before_reset,
                    underflow_fill_before_reset));
    check("overflow", overflow_before_reset == 2, $sformatf("overflow count %0d", overflow_before_reset));
    check("held frame", frame_shown.exists(HELD_FRAME) && !frame_shown.exists(HELD_FRAME - 1),
          $sformatf("frame before the cut shown %0b, held frame shown %0b", frame_shown.exists(HELD_FRAME - 1),
                    frame_shown.exists(HELD_FRAME)));
    check("realign", (realign_before_reset == 6) && (parked_mid_before == 3) && (align_before_reset == 6),
          $sformatf("realign count %0d, stopped mid-frame %0d, alignments %0d", realign_before_reset,
                    parked_mid_before, align_before_reset));
    check("re-enable", frames_after_enable >= 4, $sformatf("%0d frames after re-enable", frames_after_enable));
    // the frame after the source's last one would read the empty buffer, so it counts an underflow
    check("reset", (frames_after_reset >= 2) && (align_count == align_before_reset + 1)
                   && (parked_mid == parked_mid_before + 1) && (cnt_underflow == 16'd1)
                   && (cnt_overflow == 16'd0) && (cnt_realign == 16'd1),
          $sformatf("%0d frames after the reset, %0d alignments, %0d stops in mid-frame, counters %0d %0d %0d",
                    frames_after_reset, align_count - align_before_reset, parked_mid - parked_mid_before,
                    cnt_underflow, cnt_overflow, cnt_realign));
    check("tracking", (stream_ref.compared >= 200) && (stream_ref.mismatches == 0) && (stream_ref.queue.size() == 0),
          $sformatf("%0d updates compared, %0d mismatches", stream_ref.compared, stream_ref.mismatches));
    check("tracking random", (rand_ref.compared >= 500) && (rand_ref.mismatches == 0)
                             && (rand_ref.saturated_high > 0) && (rand_ref.saturated_low > 0)
                             && (rand_disabled_checks > 0) && (rand_disabled_errors == 0),
          $sformatf("%0d updates compared, %0d mismatches, saturated %0d high %0d low, nominal %0d of %0d",
                    rand_ref.compared, rand_ref.mismatches, rand_ref.saturated_high, rand_ref.saturated_low,
                    rand_disabled_checks - rand_disabled_errors, rand_disabled_checks));

    $display("stream: %0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed > 0) begin
      $fatal(1, "stream: bench failed");
    end
    $finish;
  end

  // time limit
  initial begin : watchdog
    #(64'd3_000_000_000);
    $display("FAIL watchdog: the test did not finish");
    $display("stream: %0d passed, %0d failed", checks_passed, checks_failed + 1);
    $fatal(1, "stream: bench failed");
  end

endmodule
