`timescale 1ps/1ps

module stream_cases_tb;

  import cyl_pkg::*;

  localparam logic [23:0] FILL = 24'hF12E5C;

  localparam int  LINK_HALF_PS = 4255;
  localparam int  PIX_HALF_PS  = 5342;
  localparam real PIX_PS       = 2.0 * PIX_HALF_PS;
  localparam real US           = 1.0e6;

  // latest alignment after 256 words have followed a frame start
  localparam real ALIGN_MARGIN = 3.0 * US;

  typedef struct packed {
    int h_active;
    int h_front;
    int h_sync;
    int h_back;
    int v_active;
    int v_front;
    int v_sync;
    int v_back;
  } timing_t;

  function automatic int h_total(input timing_t t);
    return t.h_active + t.h_front + t.h_sync + t.h_back;
  endfunction

  function automatic int v_total(input timing_t t);
    return t.v_active + t.v_front + t.v_sync + t.v_back;
  endfunction

  function automatic real frame_ps(input timing_t t);
    return real'(h_total(t) * v_total(t)) * PIX_PS;
  endfunction

  function automatic string timing_text(input timing_t t);
    return $sformatf("%0d x %0d in %0d x %0d (%0d, %0d, %0d; %0d, %0d, %0d)", t.h_active, t.v_active, h_total(t),
                     v_total(t), t.h_front, t.h_sync, t.h_back, t.v_front, t.v_sync, t.v_back);
  endfunction

  logic link_clk   = 1'b0;
  logic pix_clk    = 1'b0;
  logic rst_link_n = 1'b1;
  logic rst_pix_n  = 1'b1;

  always #(LINK_HALF_PS) link_clk = ~link_clk;
  always #(PIX_HALF_PS) pix_clk = ~pix_clk;

  // router commands and both sides' configuration
  logic [1:0]         rt_pix_count   = '0;
  logic [47:0]        rt_pix_data    = '0;
  logic               rt_skip        = 1'b0;
  logic [20:0]        rt_skip_count  = '0;
  logic               rt_frame_start = 1'b0;
  logic               link_enable    = 1'b0;
  logic               pix_enable     = 1'b0;
  logic               cfg_update     = 1'b0;
  logic [PANEL_W-1:0] cfg_panel      = RST_PANEL;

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
    .cnt_clear_link (1'b0),
    .cnt_clear_pix  (1'b0),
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

  // +trace prints the events of a run
  bit trace = 1'b0;

  // fixed-seed random numbers
  int unsigned random_state = 32'd1;

  function automatic int random_range(input int low, input int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % (high - low + 1));
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'(random_range(0, 1000000)) / 1.0e6;
  endfunction

  // frames as sent: each pixel is the frame number and the pixel index, -1 skipped, -2 not sent
  class frame_record;
    int  id;
    int  size;
    real fs_time;
    longint fs_total;
    real time_low;
    real time_high;
    int  pixel[];

    function new(input int number, input int pixels);
      id        = number;
      size      = pixels;
      fs_time   = -1.0;
      fs_total  = 0;
      time_low  = -1.0;
      time_high = -1.0;
      pixel     = new[pixels];
      foreach (pixel[i]) begin
        pixel[i] = -2;
      end
    endfunction
  endclass

  frame_record frames[$];
  real         overflow_times[$];
  real         underflow_times[$];

  function automatic logic [23:0] pixel_value(input int frame, input int index);
    return {8'(frame), 16'(index)};
  endfunction

  // a frame start is followed by 256 words once 2,041 to 2,048 more bytes are written, by its offset in the word
  longint sent_bytes = 0;

  task automatic command(input int count, input logic [47:0] data, input bit skip, input int skip_count,
                         input frame_record start);
    @(negedge link_clk);
    rt_pix_count   = 2'(count);
    rt_pix_data    = data;
    rt_skip        = skip;
    rt_skip_count  = 21'(skip_count);
    rt_frame_start = start != null;
    if (start != null) begin
      start.fs_time  = $realtime;
      start.fs_total = sent_bytes;
      if (trace) begin
        $display("trace %0.2f us: frame start of frame %0d%s", $realtime / US, start.id,
                 skip ? $sformatf(" with a skip of %0d", skip_count) : "");
      end
    end else if (skip && trace) begin
      $display("trace %0.2f us: skip of %0d", $realtime / US, skip_count);
    end
    sent_bytes += 3 * count;
    if (skip) begin
      sent_bytes += 3 * skip_count;
    end
    for (int i = frames.size() - 1; (i >= 0) && (i >= frames.size() - 16); i--) begin
      if ((frames[i].fs_time >= 0.0) && (frames[i].time_low < 0.0) && (sent_bytes - frames[i].fs_total >= 2041)) begin
        frames[i].time_low = $realtime;
      end
      if ((frames[i].fs_time >= 0.0) && (frames[i].time_high < 0.0) && (sent_bytes - frames[i].fs_total >= 2048)) begin
        frames[i].time_high = $realtime;
      end
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      command(0, '0, 1'b0, 0, null);
    end
  endtask

  task automatic wait_until(input real moment);
    while ($realtime < moment) begin
      @(posedge link_clk);
    end
  endtask

  // router context of the stream, with the link side's frame size
  int          link_h_active = 1;
  int          link_v_active = 1;
  bit          ctx_aligned   = 1'b0;
  int          ctx_position  = 0;
  frame_record current       = null;

  function automatic void mark_skipped(input frame_record frame, input int first, input int last);
    if (frame != null) begin
      for (int i = first; (i < last) && (i < frame.size); i++) begin
        if (frame.pixel[i] == -2) begin
          frame.pixel[i] = -1;
        end
      end
    end
  endfunction

  // one video packet through the router's rules: decision cycle, then five bytes a cycle, then header and CRC
  task automatic send_packet(input int kind, input int line, input int x, input int count);
    int          frame_size;
    int          position;
    int          skip;
    int          budget;
    int          sent;
    int          beat;
    bit          start_before;
    bit          start_after;
    frame_record fresh;
    logic [47:0] data;

    frame_size   = link_h_active * link_v_active;
    position     = line * link_h_active + x;
    skip         = 0;
    start_before = 1'b0;
    start_after  = 1'b0;
    fresh        = null;
    if (kind == 3) begin
      if (!ctx_aligned || (ctx_position == frame_size)) begin
        start_before = 1'b1;
      end else if (ctx_position != 0) begin
        skip        = frame_size - ctx_position;
        start_after = 1'b1;
      end
      ctx_aligned = 1'b1;
    end else begin
      if (!ctx_aligned) begin
        return;
      end
      if (ctx_position == frame_size) begin
        start_before = 1'b1;
        skip         = position;
      end else if (position < ctx_position) begin
        return;
      end else begin
        skip = position - ctx_position;
      end
    end
    if (start_before || start_after) begin
      fresh = new(frames.size(), frame_size);
      frames.push_back(fresh);
    end

    command(0, '0, skip != 0, skip, start_before ? fresh : null);
    if (start_after) begin
      mark_skipped(current, ctx_position, frame_size);
    end else if (start_before) begin
      mark_skipped(fresh, 0, position);
    end else begin
      mark_skipped(current, ctx_position, position);
    end
    if (fresh != null) begin
      current = fresh;
    end
    ctx_position = (kind == 3) ? 0 : position;

    budget = 0;
    sent   = 0;
    while (sent < count) begin
      budget += 5;
      beat = budget / 3;
      if (beat > 2) begin
        beat = 2;
      end
      if (beat > count - sent) begin
        beat = count - sent;
      end
      budget -= 3 * beat;
      data = {pixel_value(current.id, ctx_position + sent), pixel_value(current.id, ctx_position + sent + 1)};
      if (beat < 2) begin
        data[23:0] = '0;
      end
      command(beat, data, 1'b0, 0, (start_after && (sent == 0)) ? fresh : null);
      for (int p = 0; p < beat; p++) begin
        current.pixel[ctx_position + sent + p] = int'(pixel_value(current.id, ctx_position + sent + p));
      end
      sent += beat;
    end
    ctx_position += count;
    idle(2);
  endtask

  // source on the panel's line slots
  real line_ps      = 1.0;
  int  packet_limit = 340;
  bit  random_size  = 1'b0;
  bit  abandon      = 1'b0;
  real slot_time    = 0.0;
  int  source_lines = 1;

  task automatic send_line(input int line, input int last_x);
    int x;
    int count;
    x = 0;
    while ((x < last_x) && !abandon) begin
      count = last_x - x;
      if (count > packet_limit) begin
        count = packet_limit;
      end
      if (random_size) begin
        count = random_range(1, count);
      end
      send_packet((x != 0) ? 1 : ((line == 0) ? 3 : 2), line, x, count);
      x += count;
    end
  endtask

  // lines below `lines` are sent, the last of them up to pixel `last_x`; the slot moves on by a whole frame
  task automatic send_frame(input int lines, input int last_x);
    real base;
    base = slot_time;
    for (int line = 0; (line < lines) && !abandon; line++) begin
      wait_until(base + real'(line) * line_ps);
      send_line(line, (line == lines - 1) ? last_x : link_h_active);
    end
    slot_time = base + real'(source_lines) * line_ps;
  endtask

  task automatic send_frames(input int number);
    repeat (number) begin
      send_frame(link_v_active, link_h_active);
    end
  endtask

  // panel configuration and the source's timing
  timing_t pix_timing;

  function automatic logic [PANEL_W-1:0] panel_word(input timing_t t);
    return {1'b1, 1'b1, 12'(t.v_back), 12'(t.v_sync), 12'(t.v_front), 12'(t.v_active), 12'(t.h_back), 12'(t.h_sync),
            12'(t.h_front), 12'(t.h_active)};
  endfunction

  // the router unaligns a context whose frame size changes
  task automatic set_timing(input timing_t t);
    if ((t.h_active != link_h_active) || (t.v_active != link_v_active)) begin
      ctx_aligned = 1'b0;
    end
    pix_timing    = t;
    cfg_panel     = panel_word(t);
    link_h_active = t.h_active;
    link_v_active = t.v_active;
    source_lines  = v_total(t);
    line_ps       = real'(h_total(t)) * PIX_PS;
  endtask

  // panel checker: follows the raster from each alignment
  typedef struct {
    real time_start;
    int  id;
    int  first_value;
  } alignment_t;

  typedef struct {
    int    id;
    int    alignment;
    real   time_start;
    real   time_end;
    int    errors;
    bit    complete;
    string first_error;
  } shown_t;

  typedef struct {
    real time_stop;
    bit  at_end;
    bit  enabled;
    int  id;
    int  cycle;
    int  cycles;
  } stop_t;

  alignment_t alignments[$];
  shown_t     shown[$];
  stop_t      stops[$];
  string      inactive_text   = "";
  int         inactive_errors = 0;
  bit         lenient_unsent  = 1'b0;
  int         fill_frame      = -1;
  int         fill_from       = 0;
  real        fill_time       = -1.0;
  real        time_enable     = 0.0;

  timing_t shown_timing;
  bit      tracking       = 1'b0;
  bit      aligned_prev   = 1'b0;
  bit      update_pending = 1'b0;
  int      start_delay    = 0;
  int      h_pos          = 0;
  int      v_pos          = 0;
  int      align_id       = -1;
  int      frame_count    = 0;
  int      reset_window   = 0;

  function automatic void record_error(input string text, input bit in_frame);
    if (in_frame && (shown[shown.size() - 1].errors == 0)) begin
      shown[shown.size() - 1].first_error = $sformatf("%s at %0.2f us", text, $realtime / US);
    end
    if (in_frame) begin
      shown[shown.size() - 1].errors++;
    end else if (inactive_errors == 0) begin
      inactive_text = $sformatf("%s at %0.2f us", text, $realtime / US);
    end
  endfunction

  function automatic string pixel_text(input logic [23:0] value);
    if (value == FILL) begin
      return "fill";
    end
    return $sformatf("%06h (frame %0d pixel %0d)", value, value[23:16], value[15:0]);
  endfunction

  // a word that is not complete cannot be read, except the last word of a frame
  function automatic bit unsent_in_word(input int id, input int index);
    for (int i = index + 1; (i <= index + 2) && (i < frames[id].size); i++) begin
      if (frames[id].pixel[i] == -2) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_pixel(input int id, input int index);
    int expected;
    if ((id < 0) || (id >= frames.size())) begin
      expected = (id < 0) ? -3 : -2;
    end else if (index >= frames[id].size) begin
      expected = -3;
    end else if ((id == fill_frame) && (index >= fill_from)) begin
      expected = -1;
      if ((index == fill_from) && (fill_time < 0.0)) begin
        fill_time = $realtime;
      end
    end else begin
      expected = frames[id].pixel[index];
    end
    if (expected == -3) begin
      record_error($sformatf("pixel %0d of no frame sent: %s", index, pixel_text(pnl_rgb)), 1'b1);
    end else if ((expected == -2) && lenient_unsent) begin
      return;
    end else if ((expected >= 0) && ev_underflow && (pnl_rgb === FILL) && unsent_in_word(id, index)) begin
      return;
    end else if (expected < 0) begin
      if (pnl_rgb !== FILL) begin
        record_error($sformatf("frame %0d pixel %0d: %s, expected fill", id, index, pixel_text(pnl_rgb)), 1'b1);
      end
    end else if (pnl_rgb !== 24'(expected)) begin
      record_error($sformatf("frame %0d pixel %0d: %s", id, index, pixel_text(pnl_rgb)), 1'b1);
    end
  endfunction

  function automatic void check_position();
    bit expect_de;
    bit expect_hs;
    bit expect_vs;
    int first;
    real now;
    timing_t t;
    t   = shown_timing;
    now = $realtime;

    if ((h_pos == 0) && (v_pos == 0)) begin
      if (frame_count == 0) begin
        first = int'(pnl_rgb);
        if ((pnl_rgb[15:0] == 16'd0) && (int'(pnl_rgb[23:16]) < frames.size())) begin
          align_id = int'(pnl_rgb[23:16]);
        end
        alignments[alignments.size() - 1].id          = align_id;
        alignments[alignments.size() - 1].first_value = first;
        if (trace) begin
          $display("trace %0.2f us: first pixel %s", $realtime / US, pixel_text(pnl_rgb));
        end
      end
      shown.push_back('{(align_id < 0) ? -1 : align_id + frame_count, alignments.size() - 1, now, -1.0, 0, 1'b0,
                        ""});
    end

    expect_de = (h_pos < t.h_active) && (v_pos < t.v_active);
    expect_hs = (h_pos >= t.h_active + t.h_front) && (h_pos < t.h_active + t.h_front + t.h_sync);
    expect_vs = (v_pos >= t.v_active + t.v_front) && (v_pos < t.v_active + t.v_front + t.v_sync);
    if ((pnl_de !== expect_de) || (pnl_hs !== expect_hs) || (pnl_vs !== expect_vs)
        || (line_strobe !== (expect_de && (h_pos == 0)))) begin
      record_error($sformatf("raster at line %0d cycle %0d: de %b hs %b vs %b strobe %b", v_pos, h_pos, pnl_de, pnl_hs,
                             pnl_vs, line_strobe), 1'b1);
    end
    if (expect_de) begin
      check_pixel(shown[shown.size() - 1].id, v_pos * t.h_active + h_pos);
    end
  endfunction

  function automatic void advance_position();
    h_pos++;
    if (h_pos == h_total(shown_timing)) begin
      h_pos = 0;
      v_pos++;
      if (v_pos == v_total(shown_timing)) begin
        v_pos = 0;
        shown[shown.size() - 1].complete = 1'b1;
        shown[shown.size() - 1].time_end = $realtime;
        frame_count++;
        if (update_pending) begin
          shown_timing   = pix_timing;
          update_pending = 1'b0;
        end
      end
    end
  endfunction

  // a raster that stops at a frame end shows the frame's second-to-last cycle when aligned falls
  function automatic void check_cycle();
    bit  at_end;
    real now;
    now = $realtime;
    if (cfg_update) begin
      update_pending = 1'b1;
    end
    if (aligned && !aligned_prev) begin
      tracking       = 1'b1;
      start_delay    = 2;
      h_pos          = 0;
      v_pos          = 0;
      align_id       = -1;
      frame_count    = 0;
      shown_timing   = pix_timing;
      update_pending = 1'b0;
      alignments.push_back('{now, -1, 0});
      if (trace) begin
        $display("trace %0.2f us: aligned", $realtime / US);
      end
    end
    if (tracking && (start_delay == 0)) begin
      check_position();
    end else if (pnl_de || pnl_hs || pnl_vs || (pnl_rgb != 24'd0) || line_strobe) begin
      record_error("outputs active while the stream is not aligned", 1'b0);
      inactive_errors++;
    end
    if (tracking && !aligned) begin
      at_end = (v_pos == v_total(shown_timing) - 1) && (h_pos == h_total(shown_timing) - 2);
      if (start_delay == 0) begin
        if (at_end) begin
          shown[shown.size() - 1].complete = 1'b1;
          shown[shown.size() - 1].time_end = $realtime;
        end
        stops.push_back('{now, at_end, pix_enable, shown[shown.size() - 1].id,
                          v_pos * h_total(shown_timing) + h_pos, h_total(shown_timing) * v_total(shown_timing)});
      end else begin
        stops.push_back('{now, 1'b0, pix_enable, -1, 0, 0});
      end
      tracking = 1'b0;
      if (trace) begin
        $display("trace %0.2f us: stopped at line %0d cycle %0d, frame %0d", $realtime / US, v_pos, h_pos,
                 stops[stops.size() - 1].id);
      end
    end else if (tracking && (start_delay > 0)) begin
      start_delay--;
    end else if (tracking) begin
      advance_position();
    end
    aligned_prev = aligned;
  endfunction

  always @(negedge pix_clk) begin
    if (!rst_pix_n) begin
      reset_window = 4;
      tracking     = 1'b0;
      aligned_prev = 1'b0;
    end else if (reset_window > 0) begin
      reset_window--;
    end else begin
      check_cycle();
    end
    if (rst_pix_n && ev_underflow) begin
      underflow_times.push_back($realtime);
      if (trace) begin
        $display("trace %0.2f us: underflow", $realtime / US);
      end
    end
  end

  always @(negedge link_clk) begin
    if (rst_link_n && ev_overflow) begin
      overflow_times.push_back($realtime);
      if (trace) begin
        $display("trace %0.2f us: overflow", $realtime / US);
      end
    end
  end

  // verdicts: a frame on the panel without errors, whole or up to an underflow
  function automatic bit frame_shown(input int id, input bit whole);
    foreach (shown[i]) begin
      if ((shown[i].id == id) && (shown[i].complete || !whole) && (shown[i].errors == 0)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int frames_shown_count();
    int count;
    count = 0;
    foreach (frames[i]) begin
      count += frame_shown(i, 1'b0) ? 1 : 0;
    end
    return count;
  endfunction

  // frames cut by an overflow are left out where only part of a frame is asked for
  function automatic string missing_frames(input int first, input int last, input bit whole);
    string text;
    int    count;
    text  = "";
    count = 0;
    for (int id = first; id <= last; id++) begin
      if (!frame_shown(id, whole) && (whole || !cut_frame(id))) begin
        count++;
        if (count == 1) begin
          text = $sformatf("%0d", id);
        end else if (count <= 6) begin
          text = {text, $sformatf(", %0d", id)};
        end
      end
    end
    if (count == 0) begin
      return "";
    end
    if (count > 6) begin
      text = {text, ", ..."};
    end
    if (whole) begin
      return $sformatf("; %0d of frames %0d to %0d not shown as sent (%s)", count, first, last, text);
    end
    return $sformatf("; %0d of frames %0d to %0d not shown (%s)", count, first, last, text);
  endfunction

  function automatic bit cut_frame(input int id);
    foreach (overflow_times[i]) begin
      if ((overflow_times[i] >= frames[id].fs_time)
          && ((frames[id].time_high < 0.0) || (overflow_times[i] <= frames[id].time_high + 0.5 * US))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic real last_start_before(input real moment);
    real found;
    found = 0.0;
    foreach (frames[i]) begin
      if ((frames[i].fs_time >= 0.0) && (frames[i].fs_time < moment)) begin
        found = frames[i].fs_time;
      end
    end
    return found;
  endfunction

  // each alignment is at a frame start and not before 256 words have followed it
  int bad_starts = 0;
  int early_starts = 0;

  function automatic string alignment_faults();
    string text;
    text         = "";
    bad_starts   = 0;
    early_starts = 0;
    foreach (alignments[i]) begin
      if (alignments[i].id < 0) begin
        bad_starts++;
        if (bad_starts == 1) begin
          text = {text, $sformatf("; aligned at %0.2f us, %0.2f us after a frame start, on none (first pixel %s)",
                                  alignments[i].time_start / US,
                                  (alignments[i].time_start - last_start_before(alignments[i].time_start)) / US,
                                  pixel_text(24'(alignments[i].first_value)))};
        end
      end else if ((frames[alignments[i].id].time_low < 0.0)
                   || (alignments[i].time_start < frames[alignments[i].id].time_low)) begin
        early_starts++;
        if (early_starts == 1) begin
          text = {text, $sformatf("; aligned at %0.2f us, %0.2f us after the start of frame %0d, before 256 words",
                                  alignments[i].time_start / US,
                                  (alignments[i].time_start - frames[alignments[i].id].fs_time) / US,
                                  alignments[i].id)};
        end
      end
    end
    if (bad_starts > 1) begin
      text = {text, $sformatf(" (%0d such alignments)", bad_starts)};
    end
    if (early_starts > 1) begin
      text = {text, $sformatf(" (%0d early alignments)", early_starts)};
    end
    return text;
  endfunction

  // after enable and after each stop the stream aligns on the next frame start that 256 words follow
  int  late_count  = 0;
  int  wait_count  = 0;
  int  late_resume = 0;
  int  wait_resume = 0;
  real late_max    = 0.0;

  function automatic string late_alignments(input real time_end);
    string text;
    real   starts[$];
    int    id;
    real   found;
    text       = "";
    late_count  = 0;
    wait_count  = 0;
    late_resume = 0;
    wait_resume = 0;
    late_max    = 0.0;
    starts.push_back(time_enable);
    foreach (stops[i]) begin
      if (stops[i].enabled) begin
        starts.push_back(stops[i].time_stop);
      end
    end
    foreach (starts[k]) begin
      id = -1;
      foreach (frames[i]) begin
        if ((id < 0) && (frames[i].fs_time > starts[k]) && !cut_frame(i)) begin
          id = i;
        end
      end
      if ((id < 0) || (frames[id].time_high < 0.0) || (frames[id].time_high + ALIGN_MARGIN > time_end)) begin
        continue;
      end
      wait_count++;
      wait_resume += (k > 0) ? 1 : 0;
      found = -1.0;
      foreach (alignments[i]) begin
        if ((found < 0.0) && (alignments[i].time_start > starts[k])) begin
          found = alignments[i].time_start;
        end
      end
      if ((found >= 0.0) && (found <= frames[id].time_high + ALIGN_MARGIN)) begin
        continue;
      end
      late_count++;
      late_resume += (k > 0) ? 1 : 0;
      if ((found >= 0.0) && (found - frames[id].fs_time > late_max)) begin
        late_max = found - frames[id].fs_time;
      end
      if (late_count == 1) begin
        text = $sformatf("frame start of frame %0d (sent at %0.2f us, 256 words by %0.2f us) not taken", id,
                         frames[id].fs_time / US, frames[id].time_high / US);
        if (found < 0.0) begin
          text = {text, ", no alignment after it"};
        end else begin
          text = {text, $sformatf(", aligned %0.2f us after it", (found - frames[id].fs_time) / US)};
        end
      end
    end
    return text;
  endfunction

  int ignored_frame = -1;

  function automatic string frame_faults();
    string text;
    int    count;
    text  = "";
    count = 0;
    foreach (shown[i]) begin
      if ((shown[i].errors > 0) && (shown[i].id != ignored_frame)) begin
        count++;
        if (count == 1) begin
          text = shown[i].first_error;
        end
      end
    end
    if (count > 0) begin
      text = $sformatf("; %0d frames shown with errors, first: %s", count, text);
    end
    if (inactive_errors > 0) begin
      text = {text, $sformatf("; %0d cycles active while not aligned, first: %s", inactive_errors, inactive_text)};
    end
    return text;
  endfunction

  function automatic string counters_text();
    return $sformatf("cnt_underflow %0d, cnt_realign %0d, cnt_overflow %0d, occupancy %0d", cnt_underflow, cnt_realign,
                     cnt_overflow, occupancy);
  endfunction

  // results and the end of a run
  string case_name = "";

  task automatic finish_case(input string faults);
    if (faults == "") begin
      $display("CASE %s PASS", case_name);
    end else begin
      if (faults.substr(0, 1) == "; ") begin
        faults = faults.substr(2, faults.len() - 1);
      end
      $display("CASE %s FAIL: %s", case_name, faults);
    end
    $finish;
  endtask

  function automatic string counter_faults();
    if ((int'(cnt_realign) == alignments.size()) && (int'(cnt_underflow) == underflow_times.size())
        && (int'(cnt_overflow) == overflow_times.size())) begin
      return "";
    end
    return $sformatf("; counters against events: realign %0d of %0d, underflow %0d of %0d, overflow %0d of %0d",
                     cnt_realign, alignments.size(), cnt_underflow, underflow_times.size(), cnt_overflow,
                     overflow_times.size());
  endfunction

  function automatic string generic_faults(input real time_end);
    string late;
    late = late_alignments(time_end);
    if (late != "") begin
      late = {"; ", late};
    end
    return {late, alignment_faults(), frame_faults(), counter_faults()};
  endfunction

  task automatic clear_records();
    frames.delete();
    overflow_times.delete();
    underflow_times.delete();
    alignments.delete();
    shown.delete();
    stops.delete();
    inactive_text   = "";
    inactive_errors = 0;
    ignored_frame   = -1;
    ctx_aligned     = 1'b0;
    ctx_position    = 0;
    current         = null;
    sent_bytes      = 0;
    abandon         = 1'b0;
  endtask

  // reset, then the pixel side and the link side are enabled; the source starts once the buffer is cleared
  task automatic start_stream(input timing_t t);
    clear_records();
    pix_enable  = 1'b0;
    link_enable = 1'b0;
    set_timing(t);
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
    time_enable = $realtime;
    slot_time   = $realtime + 8.0 * US;
  endtask

  task automatic wait_frames(input real count);
    wait_until($realtime + count * frame_ps(pix_timing));
  endtask

  function automatic int underflows_after(input real moment);
    int count;
    count = 0;
    foreach (underflow_times[i]) begin
      if (underflow_times[i] >= moment) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_underflow(input real since, input real limit);
    while ((underflows_after(since) == 0) && ($realtime < since + limit)) begin
      @(posedge pix_clk);
    end
  endtask

  // 1a: every frame after the first lacks its last packet, so the next frame starts with a skip
  task automatic case_frame_start_skip();
    string faults;
    set_timing('{160, 8, 8, 100, 20, 1, 2, 1});
    start_stream(pix_timing);
    packet_limit = 20;
    send_frames(1);
    repeat (14) begin
      send_frame(20, 140);
    end
    wait_frames(2.0);
    faults = {generic_faults($realtime), missing_frames(0, frames.size() - 2, 1'b0)};
    if (faults != "") begin
      faults = {faults, $sformatf("; %0d frames shown in %0d frame times, %s", frames_shown_count(), frames.size(),
                                  counters_text())};
    end
    finish_case(faults);
  endtask

  // 1a, second input: the source stops in mid-frame and resumes after the underflow with a new frame
  task automatic case_resume_skip();
    string faults;
    real   moment;
    set_timing('{16, 6, 6, 14, 44, 1, 2, 1});
    start_stream(pix_timing);
    send_frames(2);
    repeat (28) begin
      send_frame(random_range(2, 40), link_h_active);
      moment = $realtime;
      wait_underflow(moment, 3.0 * frame_ps(pix_timing));
      slot_time = $realtime + random_real(0.5, 5.7) * US;
      send_frames(2);
    end
    wait_frames(2.0);
    faults = {generic_faults($realtime), missing_frames(0, frames.size() - 2, 1'b0)};
    if (late_resume > 0) begin
      faults = {$sformatf("in %0d of %0d resumptions the first frame start was not taken (aligned %0.2f us after)",
                          late_resume, wait_resume, late_max / US), faults};
    end
    finish_case(faults);
  endtask

  // 1b: the skip of a cut frame fills the ring, and the new frame's first pixels overflow
  task automatic case_resume_overflow();
    string faults;
    set_timing('{65, 6, 6, 29, 33, 1, 2, 2});
    start_stream(pix_timing);
    packet_limit = 33;
    send_frames(2);
    repeat (16) begin
      send_frame(12, link_h_active);
      slot_time = $realtime + random_real(0.9, 1.5) * frame_ps(pix_timing);
      send_frames(2);
    end
    wait_frames(2.0);
    faults = {generic_faults($realtime), missing_frames(0, frames.size() - 2, 1'b0)};
    if (faults != "") begin
      faults = {faults, $sformatf("; %0d of 16 resumptions aligned on no frame start or early, overflows %0d",
                                  bad_starts + early_starts, overflow_times.size())};
    end
    finish_case(faults);
  endtask

  // 1c: new frame size applied in mid-frame, the source drops the rest of its frame
  real change_fraction = 0.4;

  task automatic case_size_change();
    string   faults;
    string   missing;
    timing_t next;
    int      old_id;
    int      change_at;
    int      wrong;
    set_timing('{64, 6, 6, 30, 40, 1, 2, 1});
    next = '{80, 6, 6, 14, 32, 1, 2, 1};
    start_stream(pix_timing);
    old_id = -1;
    fork
      begin
        send_frames(3);
        while (!abandon) begin
          send_frames(1);
        end
        slot_time = $realtime + line_ps;
        abandon   = 1'b0;
        set_timing(next);
        send_frames(8);
      end
      begin
        wait (shown.size() >= 3);
        old_id        = shown[2].id;
        ignored_frame = old_id;
        wait_until($realtime + change_fraction * frame_ps(pix_timing));
        @(negedge pix_clk);
        cfg_panel  = panel_word(next);
        pix_timing = next;
        cfg_update = 1'b1;
        @(negedge pix_clk);
        cfg_update = 1'b0;
        change_at  = shown.size() - 1;
        abandon    = 1'b1;
      end
    join
    wait_frames(3.0);
    faults  = generic_faults($realtime);
    missing = missing_frames(old_id + 2, frames.size() - 2, 1'b1);
    wrong   = 0;
    for (int i = change_at + 1; i < shown.size(); i++) begin
      if ((shown[i].errors > 0) || (shown[i].id < 0)) begin
        wrong++;
      end
    end
    if ((missing != "") || (wrong > 0)) begin
      faults = {$sformatf("after the change in frame %0d: %0d frames shown wrong%s", old_id, wrong, missing), faults};
    end
    finish_case(faults);
  endtask

  // 2: frames of 192 words
  task automatic case_small_frame();
    string faults;
    int    first;
    set_timing('{32, 8, 8, 48, 16, 2, 2, 2});
    start_stream(pix_timing);
    send_frames(12);
    wait_frames(3.0);
    faults = generic_faults($realtime);
    first  = (alignments.size() > 0) ? alignments[0].id : -1;
    if (alignments.size() == 0) begin
      faults = {$sformatf("never aligned in %0d frames (%0.0f us), %s", frames.size(),
                          real'(frames.size()) * frame_ps(pix_timing) / US, counters_text()), faults};
    end else begin
      faults = {faults, missing_frames((first < 0) ? 0 : first, frames.size() - 1, 1'b1)};
    end
    finish_case(faults);
  endtask

  // 2b: frames of 72 words, so that 256 words reach into the fourth frame after the head and four frame starts
  // are held
  int queue_max = 0;

  function automatic int held_frame_starts();
    int count;
    count = 0;
    for (int i = 0; i < int'(u_stream.u_stream_out.u_unpacker.fs_runs); i++) begin
      count += int'(u_stream.u_stream_out.u_unpacker.fs_count[i]);
    end
    return count;
  endfunction

  always @(negedge pix_clk) begin
    if (aligned && (held_frame_starts() > queue_max)) begin
      queue_max = held_frame_starts();
    end
  end

  task automatic case_queue_depth();
    string faults;
    int    first;
    int    last;
    int    early_stops;
    int    early_underflows;
    real   last_start;
    set_timing('{32, 8, 8, 48, 6, 1, 2, 1});
    start_stream(pix_timing);
    queue_max = 0;
    send_frames(28);
    wait_frames(5.0);
    faults     = generic_faults($realtime);
    first      = (alignments.size() > 0) ? alignments[0].id : -1;
    last       = frames.size() - 1;
    last_start = -1.0;
    foreach (shown[i]) begin
      if ((shown[i].id == last) && shown[i].complete) begin
        last_start = shown[i].time_start;
      end
    end
    if ((alignments.size() != 1) || (first < 0)) begin
      faults = {faults, $sformatf("; %0d alignments, the first on frame %0d, %s", alignments.size(), first,
                                  counters_text())};
    end else begin
      faults = {faults, missing_frames(first, last, 1'b1)};
      if (last - first < 20) begin
        faults = {faults, $sformatf("; aligned on frame %0d of %0d, fewer than 20 frames after it", first, last)};
      end
    end

    // the source stops after frame `last`, whose end is the only stop and underflow allowed
    early_stops      = 0;
    early_underflows = 0;
    foreach (stops[i]) begin
      if (!stops[i].at_end || (stops[i].id != last)) begin
        early_stops++;
        if (early_stops == 1) begin
          faults = {faults, $sformatf("; stopped at %0.2f us in frame %0d at cycle %0d of %0d",
                                      stops[i].time_stop / US, stops[i].id, stops[i].cycle + 1, stops[i].cycles)};
        end
      end
    end
    if (early_stops > 1) begin
      faults = {faults, $sformatf(" (%0d such stops)", early_stops)};
    end
    foreach (underflow_times[i]) begin
      if ((last_start < 0.0) || (underflow_times[i] < last_start)) begin
        early_underflows++;
      end
    end
    if (early_underflows > 0) begin
      faults = {faults, $sformatf("; %0d underflows before frame %0d", early_underflows, last)};
    end
    if ((overflow_times.size() > 0) || (cnt_overflow != 16'd0)) begin
      faults = {faults, $sformatf("; %0d overflows, %s", overflow_times.size(), counters_text())};
    end
    if (queue_max < 4) begin
      faults = {faults, $sformatf("; at most %0d frame-start pointers held while aligned", queue_max)};
    end
    if (trace) begin
      $display("trace at most %0d frame-start pointers held while aligned", queue_max);
    end
    finish_case(faults);
  endtask

  // 3a: the source moves 8 lines ahead while the stream is aligned
  task automatic case_source_ahead();
    string faults;
    int    stops_early;
    real   shift_time;
    set_timing('{40, 6, 6, 30, 20, 1, 2, 2});
    start_stream(pix_timing);
    send_frames(4);
    slot_time -= 8.0 * line_ps;
    shift_time = $realtime;
    send_frames(6);
    wait_frames(3.0);
    faults      = {generic_faults($realtime), missing_frames(0, frames.size() - 1, 1'b1)};
    stops_early = 0;
    foreach (stops[i]) begin
      if ((stops[i].id >= 0) && (stops[i].id < frames.size() - 1)) begin
        stops_early++;
        if (stops_early == 1) begin
          if (stops[i].at_end) begin
            faults = {faults, $sformatf("; stopped at the end of frame %0d (%0.2f us)", stops[i].id,
                                        stops[i].time_stop / US)};
          end else begin
            faults = {faults, $sformatf("; stopped in frame %0d at cycle %0d of %0d (%0.2f us)", stops[i].id,
                                        stops[i].cycle + 1, stops[i].cycles, stops[i].time_stop / US)};
          end
          faults = {faults, $sformatf(" with %0d underflows and %0d overflows", underflows_after(shift_time),
                                      overflow_times.size())};
        end
      end
    end
    if ((stops_early > 0) || (cnt_realign != 16'd1) || (cnt_overflow != 16'd0)) begin
      faults = {faults, "; ", counters_text()};
    end
    finish_case(faults);
  endtask

  // 3b: the source stops after a whole frame
  task automatic case_source_stops();
    string faults;
    set_timing('{64, 6, 6, 30, 40, 1, 2, 1});
    start_stream(pix_timing);
    send_frames(4);
    wait_frames(3.0);
    faults = {generic_faults($realtime), missing_frames(0, 3, 1'b1)};
    if ((underflow_times.size() != 1) || (cnt_underflow != 16'd1)) begin
      faults = {faults, $sformatf("; %0d underflow events, %s", underflow_times.size(), counters_text())};
    end
    foreach (stops[i]) begin
      if ((stops[i].id == 3) && stops[i].at_end && (underflow_times.size() == 0)) begin
        faults = {faults, $sformatf("; outputs inactive from the end of frame 3 (%0.2f us) without an underflow",
                                    stops[i].time_stop / US)};
      end
    end
    finish_case(faults);
  endtask

  // 4: narrow frames whose last word is incomplete when the source stops; three frames of 704 pixels end on a word
  localparam int LINES_LONG [6] = '{704, 352, 235, 176, 141, 118};

  task automatic case_narrow_frame();
    string faults;
    string config_faults;
    int    failed;
    int    tried;
    real   last_end;
    faults = "";
    failed = 0;
    tried  = 0;
    for (int h = 1; h <= 6; h++) begin
      for (int back = 30; back <= 40; back += 10) begin
        set_timing('{h, 3, 4, back, (back == 30) ? (700 + h - 1) / h : LINES_LONG[h - 1], 1, 1, 2});
        start_stream(pix_timing);
        packet_limit = h;
        random_size  = 1'b1;
        send_frames(3);
        wait_frames(1.5);
        tried++;
        config_faults = {generic_faults($realtime), missing_frames(0, 2, 1'b1)};
        last_end      = -1.0;
        foreach (shown[i]) begin
          if ((shown[i].id == 2) && shown[i].complete) begin
            last_end = shown[i].time_end;
          end
        end
        if ((underflow_times.size() > 0) && ((last_end < 0.0) || (underflow_times[0] < last_end))) begin
          config_faults = {config_faults, $sformatf("; underflow at %0.2f us, before the end of frame 2",
                                                    underflow_times[0] / US)};
        end
        if (config_faults != "") begin
          config_faults = config_faults.substr(2, config_faults.len() - 1);
        end
        if (trace) begin
          $display("trace %s: %s", timing_text(pix_timing), config_faults);
        end
        if (config_faults != "") begin
          failed++;
          if (failed <= 2) begin
            faults = {faults, $sformatf(" [%s, packets of 1 to %0d pixels: %s]", timing_text(pix_timing), h,
                                        config_faults)};
          end
        end
      end
    end
    if (failed > 0) begin
      faults = $sformatf("%0d of %0d configurations fail%s", failed, tried, faults);
    end
    finish_case(faults);
  endtask

  // 5: the source stops in line 20 and both sides are disabled while the buffer holds several lines
  task automatic case_disable_empty();
    string faults;
    int    frame_id;
    bit    parked;
    set_timing('{64, 6, 6, 30, 40, 1, 2, 1});
    start_stream(pix_timing);
    lenient_unsent = 1'b1;
    send_frames(2);
    send_frame(20, link_h_active);
    frame_id = frames.size() - 1;
    wait_until($realtime + line_ps);
    @(negedge pix_clk);
    pix_enable = 1'b0;
    @(negedge link_clk);
    link_enable = 1'b0;
    wait_frames(2.0);
    faults = generic_faults($realtime);
    parked = 1'b0;
    foreach (stops[i]) begin
      if (!stops[i].enabled) begin
        if (stops[i].at_end) begin
          parked = 1'b1;
        end else begin
          faults = {faults, $sformatf("; outputs inactive in mid-frame from frame cycle %0d of %0d (frame %0d)",
                                      stops[i].cycle + 1, stops[i].cycles, stops[i].id)};
          faults = {faults, $sformatf(" with %0d underflows", underflow_times.size())};
        end
      end
    end
    if (!parked) begin
      faults = {faults, "; the raster did not run to the end of the frame"};
    end
    finish_case(faults);
  endtask

  // 5b: the pixel side alone is disabled, the source pauses until the buffer has run empty and then sends the
  // rest of the frame, which is shown as the fill colour from the first missing pixel on
  task automatic case_disable_pause();
    string faults;
    int    frame_id;
    int    pause_first;
    int    pause_end;
    int    alignments_before;
    int    underflows_before;
    bit    parked;
    real   base;
    real   time_disable;
    real   time_resume;
    real   time_frame;
    set_timing('{64, 6, 6, 30, 40, 1, 2, 1});
    start_stream(pix_timing);
    send_frames(2);

    // lines 0 to 7, then a pause up to line 24
    pause_first = 8;
    pause_end   = 24;
    frame_id    = frames.size();
    fill_frame  = frame_id;
    fill_from   = pause_first * link_h_active;
    base        = slot_time;
    for (int line = 0; line < pause_first; line++) begin
      wait_until(base + real'(line) * line_ps);
      send_line(line, link_h_active);
    end

    // disable two lines into the frame on the panel
    while (((shown.size() == 0) || (shown[shown.size() - 1].id != frame_id))
           && ($realtime < base + frame_ps(pix_timing))) begin
      @(posedge pix_clk);
    end
    time_frame = (shown.size() > 0) ? shown[shown.size() - 1].time_start : -1.0;
    wait_until($realtime + 2.0 * line_ps);
    @(negedge pix_clk);
    pix_enable        = 1'b0;
    time_disable      = $realtime;
    alignments_before = alignments.size();
    underflows_before = int'(cnt_underflow);
    if (trace) begin
      $display("trace %0.2f us: pixel side disabled", $realtime / US);
    end

    // the rest of the frame in its line slots
    time_resume = -1.0;
    for (int line = pause_end; line < link_v_active; line++) begin
      wait_until(base + real'(line) * line_ps);
      if (time_resume < 0.0) begin
        time_resume = $realtime;
      end
      send_line(line, link_h_active);
    end
    slot_time = base + real'(source_lines) * line_ps;
    if (trace) begin
      $display("trace %0.2f us: rest of frame %0d sent from line %0d on", time_resume / US, frame_id, pause_end);
    end
    wait_frames(2.0);
    if (trace) begin
      $display("trace %0.2f us: pixel %0d of frame %0d shown", fill_time / US, fill_from, frame_id);
    end

    faults = {generic_faults($realtime), missing_frames(0, frame_id, 1'b1)};
    if ((time_frame < 0.0) || (frame_id >= frames.size())) begin
      faults = {faults, $sformatf("; frame %0d never reached the panel", frame_id)};
    end else if (fill_time < 0.0) begin
      faults = {faults, $sformatf("; pixel %0d of frame %0d never shown", fill_from, frame_id)};
    end else begin
      if (time_disable >= fill_time) begin
        faults = {faults, $sformatf("; disable at %0.2f us, not before the first missing pixel at %0.2f us",
                                    time_disable / US, fill_time / US)};
      end
      if (time_resume <= fill_time) begin
        faults = {faults, $sformatf("; source resumed at %0.2f us, before the first missing pixel at %0.2f us",
                                    time_resume / US, fill_time / US)};
      end
      if (time_resume >= time_frame + real'(pause_end) * line_ps) begin
        faults = {faults, $sformatf("; line %0d sent at %0.2f us, after the panel reached it", pause_end,
                                    time_resume / US)};
      end
    end
    if ((underflows_after(time_disable) > 0) || (int'(cnt_underflow) != underflows_before)) begin
      faults = {faults, $sformatf("; %0d underflow events while disabled, cnt_underflow %0d after %0d",
                                  underflows_after(time_disable), cnt_underflow, underflows_before)};
    end
    parked = 1'b0;
    foreach (stops[i]) begin
      if (stops[i].enabled) begin
        faults = {faults, $sformatf("; outputs inactive at %0.2f us while enabled", stops[i].time_stop / US)};
      end else if (stops[i].at_end && (stops[i].id == frame_id)) begin
        parked = 1'b1;
      end else begin
        faults = {faults, $sformatf("; outputs inactive from frame cycle %0d of %0d (frame %0d) while disabled",
                                    stops[i].cycle + 1, stops[i].cycles, stops[i].id)};
      end
    end
    if (!parked) begin
      faults = {faults, $sformatf("; the raster did not run to the end of frame %0d", frame_id)};
    end
    if ((alignments.size() != alignments_before) || aligned || (occupancy != 10'd0) || !u_stream.clr_req
        || (u_stream.wr_ptr_gray != 10'd0)) begin
      faults = {faults, $sformatf("; not parked: %0d alignments after the disable, aligned %b, clr_req %b",
                                  alignments.size() - alignments_before, aligned, u_stream.clr_req)};
      faults = {faults, $sformatf(", wr_ptr_gray %0d, %s", u_stream.wr_ptr_gray, counters_text())};
    end
    finish_case(faults);
  endtask

  // 2c to 2e: counters when the source stops
  int realign_at_stop   = 0;
  int underflow_at_stop = 0;
  int overflow_at_stop  = 0;
  int occupancy_max     = 0;

  always @(negedge pix_clk) begin
    if (aligned && (int'(occupancy) > occupancy_max)) begin
      occupancy_max = int'(occupancy);
    end
  end

  // whole frames until the stream has been aligned for `count` frame times
  task automatic send_aligned_frames(input real count);
    while ((alignments.size() == 0) && (frames.size() < 64)) begin
      send_frames(1);
    end
    while ((alignments.size() > 0) && ($realtime < alignments[0].time_start + count * frame_ps(pix_timing))) begin
      send_frames(1);
    end
  endtask

  task automatic stop_source();
    realign_at_stop   = int'(cnt_realign);
    underflow_at_stop = int'(cnt_underflow);
    overflow_at_stop  = int'(cnt_overflow);
    if (trace) begin
      $display("trace %0.2f us: source stopped after frame %0d, %s", $realtime / US, frames.size() - 1,
               counters_text());
    end
  endtask

  // one alignment, then every frame shown and the only stop at the end of the last frame
  function automatic string steady_faults(input int window);
    string text;
    bit    wrong;
    int    first;
    int    last;
    int    window_last;
    int    count;
    int    early_stops;
    int    early_underflows;
    real   last_start;
    first = (alignments.size() > 0) ? alignments[0].id : -1;
    last  = frames.size() - 1;
    text  = "";
    wrong = (alignments.size() != 1) || (first < 0) || (realign_at_stop != 1) || (underflow_at_stop != 0)
            || (overflow_at_stop != 0);
    if (first >= 0) begin
      text = missing_frames(first, last, 1'b1);
    end

    early_stops = 0;
    foreach (stops[i]) begin
      if (!stops[i].at_end || (stops[i].id != last)) begin
        early_stops++;
        if ((early_stops == 1) && stops[i].at_end) begin
          text = {text, $sformatf("; stopped at the end of frame %0d (%0.2f us)", stops[i].id,
                                  stops[i].time_stop / US)};
        end else if (early_stops == 1) begin
          text = {text, $sformatf("; stopped in frame %0d at cycle %0d of %0d (%0.2f us)", stops[i].id,
                                  stops[i].cycle + 1, stops[i].cycles, stops[i].time_stop / US)};
        end
      end
    end
    if (early_stops > 1) begin
      text = {text, $sformatf(" (%0d such stops)", early_stops)};
    end

    last_start = -1.0;
    foreach (shown[i]) begin
      if ((shown[i].id == last) && shown[i].complete) begin
        last_start = shown[i].time_start;
      end
    end
    early_underflows = 0;
    foreach (underflow_times[i]) begin
      if ((last_start < 0.0) || (underflow_times[i] < last_start)) begin
        early_underflows++;
      end
    end
    if (early_underflows > 0) begin
      text = {text, $sformatf("; %0d underflows before frame %0d", early_underflows, last)};
    end
    if ((overflow_times.size() > 0) || (cnt_overflow != 16'd0)) begin
      text = {text, $sformatf("; %0d overflows", overflow_times.size())};
    end
    text = {text, generic_faults($realtime)};
    if (!wrong && (text == "")) begin
      return "";
    end

    // figures from the first alignment on
    count       = 0;
    window_last = (first + window - 1 < last) ? first + window - 1 : last;
    for (int id = first; (first >= 0) && (id <= window_last); id++) begin
      count += frame_shown(id, 1'b1) ? 1 : 0;
    end
    return {$sformatf("%0d of frames %0d to %0d shown as sent, %0d alignments, ", count, first, window_last,
                      alignments.size()),
            $sformatf("cnt_realign %0d, cnt_underflow %0d, cnt_overflow %0d when the source stopped, ",
                      realign_at_stop, underflow_at_stop, overflow_at_stop),
            $sformatf("at most %0d words held%s", occupancy_max, text)};
  endfunction

  // 2c: frames of 48 words, so that more than four frame starts lie ahead of the head
  task automatic case_short_frame_starts();
    set_timing('{16, 4, 4, 40, 8, 1, 1, 1});
    start_stream(pix_timing);
    send_aligned_frames(40.0);
    stop_source();
    wait_frames(9.0);
    finish_case(steady_faults(40));
  endtask

  // 2d: frames of 24 words
  task automatic case_shorter_frame_starts();
    set_timing('{8, 4, 4, 48, 8, 1, 1, 1});
    start_stream(pix_timing);
    send_aligned_frames(40.0);
    stop_source();
    wait_frames(14.0);
    finish_case(steady_faults(40));
  endtask

  // 2e: frames of 90 words, the source moved 1.5 frames earlier once the stream is aligned
  task automatic case_frame_starts_ahead();
    set_timing('{20, 4, 4, 40, 12, 1, 1, 1});
    start_stream(pix_timing);
    send_aligned_frames(1.0);
    slot_time -= 1.5 * frame_ps(pix_timing);
    if (trace) begin
      $display("trace %0.2f us: source moved 1.5 frames earlier", $realtime / US);
    end
    send_frames(12);
    stop_source();
    wait_frames(8.0);
    finish_case(steady_faults(frames.size()));
  endtask

  // 2f: the frame size changes every two frames and each new timing reaches the pixel side while the panel shows
  // the frame before it, so that frames of several sizes lie in the buffer at once
  localparam timing_t SIZE_TIMINGS [5] = '{
    '{16, 4, 4, 40, 8, 1, 1, 1},
    '{16, 4, 4, 40, 6, 1, 1, 1},
    '{12, 4, 4, 44, 7, 1, 1, 1},
    '{20, 4, 4, 36, 5, 1, 1, 1},
    '{20, 4, 4, 36, 8, 1, 1, 1}
  };

  int runs_max = 0;

  always @(negedge pix_clk) begin
    if (aligned && (int'(u_stream.u_stream_out.u_unpacker.fs_runs) > runs_max)) begin
      runs_max = int'(u_stream.u_stream_out.u_unpacker.fs_runs);
    end
  end

  // the link side alone: the router context unaligns and the source sends the new size from its next frame
  task automatic set_link_timing(input timing_t t);
    if ((t.h_active != link_h_active) || (t.v_active != link_v_active)) begin
      ctx_aligned = 1'b0;
    end
    link_h_active = t.h_active;
    link_v_active = t.v_active;
    source_lines  = v_total(t);
    line_ps       = real'(h_total(t)) * PIX_PS;
  endtask

  task automatic case_size_runs();
    string faults;
    int    first_ids[$];
    int    choices[$];
    real   limit;
    set_timing(SIZE_TIMINGS[0]);
    start_stream(pix_timing);
    runs_max = 0;
    send_aligned_frames(4.0);
    fork
      begin
        for (int k = 1; k <= 15; k++) begin
          first_ids.push_back(frames.size());
          choices.push_back(k % 5);
          set_link_timing(SIZE_TIMINGS[k % 5]);
          send_frames(2);
        end
        stop_source();
      end
      begin
        for (int k = 0; k < 15; k++) begin
          wait (first_ids.size() > k);
          limit = $realtime + 30.0 * frame_ps(pix_timing);
          while (((shown.size() == 0) || (shown[shown.size() - 1].id < first_ids[k] - 1)) && ($realtime < limit)) begin
            @(posedge pix_clk);
          end
          @(negedge pix_clk);
          cfg_panel  = panel_word(SIZE_TIMINGS[choices[k]]);
          pix_timing = SIZE_TIMINGS[choices[k]];
          cfg_update = 1'b1;
          @(negedge pix_clk);
          cfg_update = 1'b0;
          if (trace) begin
            $display("trace %0.2f us: %s applied in frame %0d", $realtime / US, timing_text(pix_timing),
                     first_ids[k] - 1);
          end
        end
      end
    join
    wait_frames(10.0);
    faults = steady_faults(frames.size());
    if (runs_max < 3) begin
      faults = {faults, $sformatf("; at most %0d runs of frame starts held while aligned", runs_max)};
    end
    if (trace) begin
      $display("trace at most %0d runs of frame starts held while aligned", runs_max);
    end
    finish_case(faults);
  endtask

  // 4b: v_active changed to 1 while the panel shows frame 1, the last frame sent before a frame of one line whose
  // start lies where frame 1 ends
  localparam timing_t LONG_TIMINGS [3] = '{
    '{3, 3, 4, 30, 400, 1, 1, 2},
    '{1, 3, 4, 30, 1200, 1, 1, 2},
    '{2, 3, 4, 30, 600, 1, 1, 2}
  };

  task automatic case_one_line_frame();
    string   faults;
    string   config_faults;
    timing_t previous;
    timing_t next;
    int      failed;
    int      last;
    real     moment;
    real     last_end;
    faults = "";
    failed = 0;
    foreach (LONG_TIMINGS[k]) begin
      previous      = LONG_TIMINGS[k];
      next          = previous;
      next.v_active = 1;
      set_timing(previous);
      start_stream(pix_timing);
      send_frames(2);
      while (((shown.size() == 0) || (shown[shown.size() - 1].id < 1))
             && ($realtime < slot_time + frame_ps(previous))) begin
        @(posedge pix_clk);
      end
      config_faults = "";
      if ((shown.size() == 0) || (shown[shown.size() - 1].id != 1)) begin
        config_faults = $sformatf("; the panel showed frame %0d, not frame 1, at the change",
                                  (shown.size() > 0) ? shown[shown.size() - 1].id : -1);
      end

      // both sides at once
      @(negedge pix_clk);
      moment = $realtime;
      set_timing(next);
      cfg_update = 1'b1;
      @(negedge pix_clk);
      cfg_update = 1'b0;
      if (trace) begin
        $display("trace %0.2f us: v_active 1 applied", moment / US);
      end
      send_frames(1);
      wait_until(moment + frame_ps(previous) + 4.0 * frame_ps(next));

      last          = frames.size() - 1;
      config_faults = {config_faults, generic_faults($realtime), missing_frames(0, last, 1'b1)};
      last_end      = -1.0;
      foreach (shown[i]) begin
        if ((shown[i].id == last) && shown[i].complete) begin
          last_end = shown[i].time_end;
        end
      end
      if ((underflow_times.size() != 1) || (cnt_underflow != 16'd1)) begin
        config_faults = {config_faults, $sformatf("; %0d underflow events, %s", underflow_times.size(),
                                                  counters_text())};
      end
      if ((underflow_times.size() > 0) && ((last_end < 0.0) || (underflow_times[0] < last_end))) begin
        config_faults = {config_faults, $sformatf("; underflow at %0.2f us, before the end of frame %0d",
                                                  underflow_times[0] / US, last)};
      end
      foreach (stops[i]) begin
        if (!stops[i].at_end || (stops[i].id != last)) begin
          config_faults = {config_faults, $sformatf("; stopped in frame %0d at cycle %0d of %0d (%0.2f us)",
                                                    stops[i].id, stops[i].cycle + 1, stops[i].cycles,
                                                    stops[i].time_stop / US)};
        end
      end
      if (config_faults != "") begin
        config_faults = config_faults.substr(2, config_faults.len() - 1);
      end
      if (trace) begin
        $display("trace %s: %s", timing_text(previous), config_faults);
      end
      if (config_faults != "") begin
        failed++;
        faults = {faults, $sformatf(" [%s, then v_active 1: %s]", timing_text(previous), config_faults)};
      end
    end
    if (failed > 0) begin
      faults = $sformatf("%0d of %0d timings fail%s", failed, $size(LONG_TIMINGS), faults);
    end
    finish_case(faults);
  endtask

  initial begin : control
    real limit;
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("CASE none FAIL: no +case given");
      $finish;
    end
    void'($value$plusargs("fraction=%f", change_fraction));
    trace = $test$plusargs("trace");
    random_state = 32'd1;
    foreach (case_name[i]) begin
      random_state = random_state * 32'd31 + 32'(case_name[i]);
    end
    case (case_name)
      "1a":    case_frame_start_skip();
      "1a2":   case_resume_skip();
      "1b":    case_resume_overflow();
      "1c":    case_size_change();
      "2":     case_small_frame();
      "2b":    case_queue_depth();
      "2c":    case_short_frame_starts();
      "2d":    case_shorter_frame_starts();
      "2e":    case_frame_starts_ahead();
      "2f":    case_size_runs();
      "3a":    case_source_ahead();
      "3b":    case_source_stops();
      "4":     case_narrow_frame();
      "4b":    case_one_line_frame();
      "5":     case_disable_empty();
      "5b":    case_disable_pause();
      default: begin
        $display("CASE %s FAIL: no such case", case_name);
        $finish;
      end
    endcase
  end

  initial begin : watchdog
    #(64'd40_000_000_000);
    $display("CASE %s FAIL: time-out at %0.0f us", case_name, $realtime / US);
    $finish;
  end

endmodule
