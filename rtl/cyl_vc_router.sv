module cyl_vc_router #(
  parameter int NUM_VC = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 cfg_update,
  input  logic [NUM_VC-1:0]    cfg_ctx_en,
  input  logic [4*NUM_VC-1:0]  cfg_ctx_vc,
  input  logic [NUM_VC-1:0]    cfg_ctx_stream,
  input  logic [1:0]           cfg_stream_en,
  input  logic [11:0]          cfg_h_active0,
  input  logic [11:0]          cfg_v_active0,
  input  logic [11:0]          cfg_h_active1,
  input  logic [11:0]          cfg_v_active1,

  input  logic                 pk_start,
  input  logic [3:0]           pk_vc,
  input  logic [3:0]           pk_type,
  input  logic [10:0]          pk_len,
  input  logic [39:0]          pk_data,
  input  logic [2:0]           pk_count,
  input  logic                 pk_end,
  input  logic                 pk_crc_ok,
  input  logic                 pk_abort,

  output logic [1:0]           rt0_pix_count,
  output logic [47:0]          rt0_pix_data,
  output logic                 rt0_skip,
  output logic [20:0]          rt0_skip_count,
  output logic                 rt0_frame_start,
  output logic [1:0]           rt1_pix_count,
  output logic [47:0]          rt1_pix_data,
  output logic                 rt1_skip,
  output logic [20:0]          rt1_skip_count,
  output logic                 rt1_frame_start,

  output logic                 ev_route_err,
  input  logic                 cnt_clear,
  output logic [16*NUM_VC-1:0] cnt_vc_packets,
  output logic [15:0]          cnt_unmapped,
  output logic [15:0]          cnt_pos_err
);

  localparam int CTX_W = (NUM_VC > 4) ? 3 : ((NUM_VC > 2) ? 2 : 1);

  localparam logic [3:0] TYPE_LINE  = 4'd1;
  localparam logic [3:0] TYPE_FIRST = 4'd2;
  localparam logic [3:0] TYPE_FRAME = 4'd3;
  localparam logic [3:0] TYPE_IDLE  = 4'd15;

  // working configuration
  logic [NUM_VC-1:0] ctx_enable;
  logic [3:0]        ctx_vc [NUM_VC];
  logic [NUM_VC-1:0] ctx_stream;
  logic [1:0]        stream_enable;
  logic [11:0]       h_active [2];
  logic [11:0]       v_active [2];
  logic              cfg_pending;
  logic              packet_open;
  logic              cfg_load;

  logic [3:0]        new_vc [NUM_VC];
  logic [11:0]       new_h_active [2];
  logic [11:0]       new_v_active [2];
  logic [NUM_VC-1:0] ctx_changed;

  // loaded between packets, from the cycle after cfg_update
  assign cfg_load = cfg_pending && (!packet_open || pk_start);

  assign new_h_active[0] = cfg_h_active0;
  assign new_h_active[1] = cfg_h_active1;
  assign new_v_active[0] = cfg_v_active0;
  assign new_v_active[1] = cfg_v_active1;

  always_comb begin
    for (int i = 0; i < NUM_VC; i++) begin
      new_vc[i]      = cfg_ctx_vc[4 * i +: 4];
      ctx_changed[i] = (cfg_ctx_en[i] != ctx_enable[i])
                       || (new_vc[i] != ctx_vc[i])
                       || (cfg_ctx_stream[i] != ctx_stream[i])
                       || (cfg_stream_en[cfg_ctx_stream[i]] != stream_enable[cfg_ctx_stream[i]])
                       || (new_h_active[cfg_ctx_stream[i]] != h_active[cfg_ctx_stream[i]])
                       || (new_v_active[cfg_ctx_stream[i]] != v_active[cfg_ctx_stream[i]]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending   <= 1'b1;
      ctx_enable    <= '0;
      ctx_stream    <= '0;
      stream_enable <= '0;
      for (int i = 0; i < NUM_VC; i++) begin
        ctx_vc[i] <= '0;
      end
      for (int s = 0; s < 2; s++) begin
        h_active[s] <= '0;
        v_active[s] <= '0;
      end
    end else begin
      if (cfg_update) begin
        cfg_pending <= 1'b1;
      end else if (cfg_load) begin
        cfg_pending <= 1'b0;
      end
      if (cfg_load) begin
        ctx_enable    <= cfg_ctx_en;
        ctx_stream    <= cfg_ctx_stream;
        stream_enable <= cfg_stream_en;
        for (int i = 0; i < NUM_VC; i++) begin
          ctx_vc[i] <= new_vc[i];
        end
        for (int s = 0; s < 2; s++) begin
          h_active[s] <= new_h_active[s];
          v_active[s] <= new_v_active[s];
        end
      end
    end
  end

  // context lookup
  logic             lookup_hit;
  logic [CTX_W-1:0] lookup_ctx;
  logic             lookup_stream;
  logic             lookup_stream_enable;
  logic [11:0]      lookup_h_active;
  logic [11:0]      lookup_v_active;
  logic             lookup_video;
  logic             lookup_length_good;
  logic             lookup_positioned;

  always_comb begin
    lookup_hit = 1'b0;
    lookup_ctx = '0;
    for (int i = NUM_VC - 1; i >= 0; i--) begin
      if (cfg_load ? (cfg_ctx_en[i] && (new_vc[i] == pk_vc)) : (ctx_enable[i] && (ctx_vc[i] == pk_vc))) begin
        lookup_hit = 1'b1;
        lookup_ctx = CTX_W'(i);
      end
    end
    if (pk_type == TYPE_IDLE) begin
      lookup_hit = 1'b0;
    end
    lookup_stream        = cfg_load ? cfg_ctx_stream[lookup_ctx] : ctx_stream[lookup_ctx];
    lookup_stream_enable = cfg_load ? cfg_stream_en[lookup_stream] : stream_enable[lookup_stream];
    lookup_h_active      = cfg_load ? new_h_active[lookup_stream] : h_active[lookup_stream];
    lookup_v_active      = cfg_load ? new_v_active[lookup_stream] : v_active[lookup_stream];
    lookup_video         = lookup_hit && lookup_stream_enable
                           && ((pk_type == TYPE_LINE) || (pk_type == TYPE_FIRST) || (pk_type == TYPE_FRAME));
    lookup_length_good   = (pk_len >= 11'd7) && ((pk_len % 11'd3) == 11'd1);
    lookup_positioned    = lookup_video && lookup_length_good;
  end

  // open packet
  logic             packet_hit;
  logic [CTX_W-1:0] packet_ctx;
  logic             packet_video;
  logic             packet_stream;
  logic [3:0]       packet_type;
  logic [10:0]      packet_len;
  logic [11:0]      packet_h_active;
  logic [11:0]      packet_v_active;
  logic [2:0]       position_need;
  logic [31:0]      position_held;

  // bytes of this cycle
  logic             current_video;
  logic             current_stream;
  logic [3:0]       current_type;
  logic [10:0]      current_len;
  logic [CTX_W-1:0] current_ctx;
  logic [11:0]      current_h_active;
  logic [11:0]      current_v_active;
  logic [2:0]       current_need;
  logic [31:0]      current_held;
  logic [2:0]       position_take;
  logic [31:0]      position_next;
  logic             position_done;
  logic             misfit_video;
  logic [39:0]      pixel_bytes;
  logic [2:0]       pixel_count;

  always_comb begin
    if (pk_start) begin
      current_video    = lookup_positioned;
      current_stream   = lookup_stream;
      current_type     = pk_type;
      current_len      = pk_len;
      current_ctx      = lookup_ctx;
      current_h_active = lookup_h_active;
      current_v_active = lookup_v_active;
      current_need     = lookup_positioned ? 3'd4 : 3'd0;
      current_held     = '0;
    end else begin
      current_video    = packet_open && packet_video;
      current_stream   = packet_stream;
      current_type     = packet_type;
      current_len      = packet_len;
      current_ctx      = packet_ctx;
      current_h_active = packet_h_active;
      current_v_active = packet_v_active;
      current_need     = packet_open ? position_need : 3'd0;
      current_held     = position_held;
    end

    // position bytes, then pixel bytes
    position_take = (pk_count < current_need) ? pk_count : current_need;
    position_next = (position_take == 3'd0) ? current_held : (current_held << (8 * position_take))
                    | 32'(pk_data >> (40 - 8 * position_take));
    position_done = (current_need != 3'd0) && (position_take == current_need);
    pixel_bytes   = pk_data << (8 * position_take);
    pixel_count   = (current_video && (current_need == position_take)) ? pk_count - position_take : 3'd0;

    // a video packet of a wrong length is a position error from its start, also if it is cut before its position
    misfit_video = pk_start && lookup_video && !lookup_length_good;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open     <= 1'b0;
      packet_hit      <= 1'b0;
      packet_ctx      <= '0;
      packet_video    <= 1'b0;
      packet_stream   <= 1'b0;
      packet_type     <= '0;
      packet_len      <= '0;
      packet_h_active <= '0;
      packet_v_active <= '0;
      position_need   <= '0;
      position_held   <= '0;
    end else begin
      if (pk_start) begin
        packet_open     <= 1'b1;
        packet_hit      <= lookup_hit;
        packet_ctx      <= lookup_ctx;
        packet_video    <= lookup_positioned;
        packet_stream   <= lookup_stream;
        packet_type     <= pk_type;
        packet_len      <= pk_len;
        packet_h_active <= lookup_h_active;
        packet_v_active <= lookup_v_active;
      end else if (pk_end || pk_abort) begin
        packet_open <= 1'b0;
      end
      position_need <= current_need - position_take;
      position_held <= position_next;
    end
  end

  // pixel beats
  logic        bytes_restart;
  logic [39:0] bytes_data;
  logic [2:0]  bytes_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes_restart <= 1'b0;
      bytes_data    <= '0;
      bytes_count   <= '0;
    end else begin
      bytes_restart <= pk_start || pk_abort;
      bytes_data    <= pixel_bytes;
      bytes_count   <= pixel_count;
    end
  end

  logic [1:0]  residue_count;
  logic [15:0] residue_data;
  logic [1:0]  residue_used;
  logic [55:0] window;
  logic [2:0]  window_count;
  logic [1:0]  whole_pixels;
  logic [1:0]  residue_next_count;
  logic [15:0] residue_next_data;

  always_comb begin
    residue_used = bytes_restart ? 2'd0 : residue_count;
    case (residue_used)
      2'd1:    window = {residue_data[15:8], bytes_data, 8'h00};
      2'd2:    window = {residue_data, bytes_data};
      default: window = {bytes_data, 16'h0000};
    endcase
    window_count = 3'(residue_used) + bytes_count;
    if (window_count >= 3'd6) begin
      whole_pixels       = 2'd2;
      residue_next_count = 2'(window_count - 3'd6);
      residue_next_data  = {window[7:0], 8'h00};
    end else if (window_count >= 3'd3) begin
      whole_pixels       = 2'd1;
      residue_next_count = 2'(window_count - 3'd3);
      residue_next_data  = window[31:16];
    end else begin
      whole_pixels       = 2'd0;
      residue_next_count = 2'(window_count);
      residue_next_data  = window[55:40];
    end
  end

  localparam int BEAT_DELAY = 3;

  logic [47:0] beat_data [BEAT_DELAY];
  logic [1:0]  beat_count [BEAT_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residue_count <= '0;
      residue_data  <= '0;
      for (int stage = 0; stage < BEAT_DELAY; stage++) begin
        beat_data[stage]  <= '0;
        beat_count[stage] <= '0;
      end
    end else begin
      residue_count <= residue_next_count;
      residue_data  <= residue_next_data;
      beat_data[0]  <= window[55:8];
      beat_count[0] <= whole_pixels;
      for (int stage = 1; stage < BEAT_DELAY; stage++) begin
        beat_data[stage]  <= beat_data[stage - 1];
        beat_count[stage] <= beat_count[stage - 1];
      end
    end
  end

  // position check, stage 1
  logic             check_valid;
  logic             check_has_position;
  logic             check_kill;
  logic [3:0]       check_type;
  logic [CTX_W-1:0] check_ctx;
  logic             check_stream;
  logic [10:0]      check_len;
  logic [11:0]      check_h_active;
  logic [11:0]      check_v_active;
  logic [15:0]      check_line;
  logic [15:0]      check_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid        <= 1'b0;
      check_has_position <= 1'b0;
      check_kill         <= 1'b0;
      check_type         <= '0;
      check_ctx          <= '0;
      check_stream       <= 1'b0;
      check_len          <= '0;
      check_h_active     <= '0;
      check_v_active     <= '0;
      check_line         <= '0;
      check_pixel        <= '0;
    end else begin
      check_valid        <= position_done || misfit_video;
      check_has_position <= position_done;
      check_kill         <= 1'b0;
      check_type         <= current_type;
      check_ctx          <= current_ctx;
      check_stream       <= current_stream;
      check_len          <= current_len;
      check_h_active     <= current_h_active;
      check_v_active     <= current_v_active;
      check_line         <= position_next[31:16];
      check_pixel        <= position_next[15:0];
    end
  end

  // P + n <= h_active is checked as 3P + length <= 3 h_active + 4, which needs no division
  logic        line_good;
  logic        pixel_good;
  logic        type_good;
  logic [17:0] pixel_end_times3;
  logic [17:0] h_active_times3;

  always_comb begin
    line_good        = check_line < 16'(check_v_active);
    pixel_end_times3 = 18'(check_pixel) * 18'd3 + 18'(check_len);
    h_active_times3  = 18'(check_h_active) * 18'd3 + 18'd4;
    pixel_good       = pixel_end_times3 <= h_active_times3;
    case (check_type)
      TYPE_FRAME: type_good = (check_line == 16'd0) && (check_pixel == 16'd0);
      TYPE_FIRST: type_good = (check_pixel == 16'd0);
      default:    type_good = 1'b1;
    endcase
  end

  // position check, stage 2
  logic             sum_valid;
  logic             sum_has_position;
  logic             sum_kill;
  logic             sum_good;
  logic [3:0]       sum_type;
  logic [CTX_W-1:0] sum_ctx;
  logic             sum_stream;
  logic [11:0]      sum_pixel;
  logic [17:0]      line_high;
  logic [17:0]      line_low;
  logic [17:0]      frame_high;
  logic [17:0]      frame_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid        <= 1'b0;
      sum_has_position <= 1'b0;
      sum_kill         <= 1'b0;
      sum_good         <= 1'b0;
      sum_type         <= '0;
      sum_ctx          <= '0;
      sum_stream       <= 1'b0;
      sum_pixel        <= '0;
      line_high        <= '0;
      line_low         <= '0;
      frame_high       <= '0;
      frame_low        <= '0;
    end else begin
      sum_valid        <= check_valid;
      sum_has_position <= check_has_position;
      sum_kill         <= check_kill || (cfg_load && ctx_changed[check_ctx]);
      sum_good         <= check_has_position && line_good && pixel_good && type_good;
      sum_type         <= check_type;
      sum_ctx          <= check_ctx;
      sum_stream       <= check_stream;
      sum_pixel        <= check_pixel[11:0];
      line_high        <= 18'(check_line[11:0]) * 18'(check_h_active[11:6]);
      line_low         <= 18'(check_line[11:0]) * 18'(check_h_active[5:0]);
      frame_high       <= 18'(check_v_active) * 18'(check_h_active[11:6]);
      frame_low        <= 18'(check_v_active) * 18'(check_h_active[5:0]);
    end
  end

  // position check, stage 3
  logic             decide_valid;
  logic             decide_has_position;
  logic             decide_kill;
  logic             decide_good;
  logic [3:0]       decide_type;
  logic [CTX_W-1:0] decide_ctx;
  logic             decide_stream;
  logic [20:0]      decide_position;
  logic [20:0]      decide_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid        <= 1'b0;
      decide_has_position <= 1'b0;
      decide_kill         <= 1'b0;
      decide_good         <= 1'b0;
      decide_type         <= '0;
      decide_ctx          <= '0;
      decide_stream       <= 1'b0;
      decide_position     <= '0;
      decide_frame        <= '0;
    end else begin
      decide_valid        <= sum_valid;
      decide_has_position <= sum_has_position;
      decide_kill         <= sum_kill || (cfg_load && ctx_changed[sum_ctx]);
      decide_good         <= sum_good;
      decide_type         <= sum_type;
      decide_ctx          <= sum_ctx;
      decide_stream       <= sum_stream;
      decide_position     <= (21'(line_high) << 6) + 21'(line_low) + 21'(sum_pixel);
      decide_frame        <= (21'(frame_high) << 6) + 21'(frame_low);
    end
  end

  // decision
  logic [20:0]       ctx_position [NUM_VC];
  logic [NUM_VC-1:0] ctx_aligned;
  logic [20:0]       expected;
  logic              aligned;
  logic              at_frame_end;
  logic [20:0]       line_base;
  logic              late;
  logic [20:0]       skip_to_position;
  logic [20:0]       skip_to_frame_end;

  logic        accept;
  logic        align;
  logic        position_error;
  logic        set_route;
  logic        skip;
  logic [20:0] skip_count;
  logic        frame_start_before;
  logic        frame_start_after;
  logic [20:0] position_after;

  always_comb begin
    expected          = ctx_position[decide_ctx];
    aligned           = ctx_aligned[decide_ctx];
    at_frame_end      = (expected == decide_frame);
    line_base         = at_frame_end ? 21'd0 : expected;
    late              = decide_position < line_base;
    skip_to_position  = decide_position - line_base;
    skip_to_frame_end = decide_frame - expected;

    accept             = 1'b0;
    align              = 1'b0;
    position_error     = 1'b0;
    skip               = 1'b0;
    skip_count         = skip_to_position;
    frame_start_before = 1'b0;
    frame_start_after  = 1'b0;
    position_after     = decide_position;
    set_route          = decide_valid && decide_has_position;

    if (decide_valid && !decide_kill) begin
      if (!decide_good) begin
        position_error = 1'b1;
      end else if (decide_type == TYPE_FRAME) begin
        accept         = 1'b1;
        align          = 1'b1;
        position_after = 21'd0;
        if (!aligned || at_frame_end) begin
          frame_start_before = 1'b1;
        end else if (expected != 21'd0) begin
          skip              = 1'b1;
          skip_count        = skip_to_frame_end;
          frame_start_after = 1'b1;
        end
      end else if (aligned) begin
        if (late) begin
          position_error = 1'b1;
        end else begin
          accept             = 1'b1;
          frame_start_before = at_frame_end;
          skip               = (skip_to_position != 21'd0);
        end
      end
    end
  end

  // route of the beats
  logic             route_on;
  logic             route_stream;
  logic [CTX_W-1:0] route_ctx;
  logic [20:0]      route_position;
  logic [47:0]      beat_last_data;
  logic [1:0]       beat_last_count;
  logic             beat_written;

  assign beat_last_data  = beat_data[BEAT_DELAY - 1];
  assign beat_last_count = beat_count[BEAT_DELAY - 1];
  assign beat_written    = route_on && (beat_last_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_on       <= 1'b0;
      route_stream   <= 1'b0;
      route_ctx      <= '0;
      route_position <= '0;
      ctx_aligned    <= '0;
      for (int i = 0; i < NUM_VC; i++) begin
        ctx_position[i] <= '0;
      end
    end else begin
      if (set_route) begin
        route_on     <= accept;
        route_stream <= decide_stream;
        route_ctx    <= decide_ctx;
      end
      if (accept) begin
        route_position <= position_after;
      end else if (beat_written) begin
        route_position <= route_position + 21'(beat_last_count);
      end
      for (int i = 0; i < NUM_VC; i++) begin
        if (cfg_load && ctx_changed[i]) begin
          ctx_aligned[i] <= 1'b0;
        end else if (align && (decide_ctx == CTX_W'(i))) begin
          ctx_aligned[i] <= 1'b1;
        end
        if (accept && (decide_ctx == CTX_W'(i))) begin
          ctx_position[i] <= position_after;
        end else if (beat_written && (route_ctx == CTX_W'(i))) begin
          ctx_position[i] <= route_position + 21'(beat_last_count);
        end
      end
    end
  end

  // output registers per packer
  logic [1:0]  pix_count [2];
  logic [47:0] pix_data [2];
  logic        skip_out [2];
  logic [20:0] skip_count_out [2];
  logic        frame_start_out [2];
  logic        frame_start_pending [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        pix_count[s]           <= '0;
        pix_data[s]            <= '0;
        skip_out[s]            <= 1'b0;
        skip_count_out[s]      <= '0;
        frame_start_out[s]     <= 1'b0;
        frame_start_pending[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (beat_written && (route_stream == s[0])) begin
          pix_count[s] <= beat_last_count;
          pix_data[s]  <= beat_last_data;
        end else begin
          pix_count[s] <= 2'd0;
        end
        skip_out[s] <= skip && (decide_stream == s[0]);
        if (skip && (decide_stream == s[0])) begin
          skip_count_out[s] <= skip_count;
        end
        frame_start_out[s]     <= (frame_start_before && (decide_stream == s[0])) || frame_start_pending[s];
        frame_start_pending[s] <= frame_start_after && (decide_stream == s[0]);
      end
    end
  end

  assign rt0_pix_count   = pix_count[0];
  assign rt0_pix_data    = pix_data[0];
  assign rt0_skip        = skip_out[0];
  assign rt0_skip_count  = skip_count_out[0];
  assign rt0_frame_start = frame_start_out[0];
  assign rt1_pix_count   = pix_count[1];
  assign rt1_pix_data    = pix_data[1];
  assign rt1_skip        = skip_out[1];
  assign rt1_skip_count  = skip_count_out[1];
  assign rt1_frame_start = frame_start_out[1];

  // counters
  logic              unmapped;
  logic [NUM_VC-1:0] vc_good;
  logic [15:0]       vc_counter [NUM_VC];
  logic [15:0]       unmapped_counter;
  logic [15:0]       position_counter;

  assign unmapped = pk_start && !lookup_hit && (pk_type != TYPE_IDLE);

  always_comb begin
    for (int i = 0; i < NUM_VC; i++) begin
      vc_good[i] = pk_end && pk_crc_ok && packet_open && packet_hit && (packet_ctx == CTX_W'(i));
    end
  end

  function automatic logic [15:0] counted(input logic [15:0] count, input logic clear, input logic event_in);
    if (clear) begin
      counted = {15'd0, event_in};
    end else if (event_in && (count != 16'hFFFF)) begin
      counted = count + 16'd1;
    end else begin
      counted = count;
    end
  endfunction

  // an event in the clearing cycle is kept, so that no event is lost to a snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_route_err     <= 1'b0;
      unmapped_counter <= '0;
      position_counter <= '0;
      for (int i = 0; i < NUM_VC; i++) begin
        vc_counter[i] <= '0;
      end
    end else begin
      ev_route_err     <= unmapped || position_error;
      unmapped_counter <= counted(unmapped_counter, cnt_clear, unmapped);
      position_counter <= counted(position_counter, cnt_clear, position_error);
      for (int i = 0; i < NUM_VC; i++) begin
        vc_counter[i] <= counted(vc_counter[i], cnt_clear, vc_good[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_VC; i++) begin
      cnt_vc_packets[16 * i +: 16] = vc_counter[i];
    end
  end

  assign cnt_unmapped = unmapped_counter;
  assign cnt_pos_err  = position_counter;

endmodule
