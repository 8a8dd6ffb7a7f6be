module cyl_panel_timing
  import cyl_pkg::*;
(
  input  logic               clk,
  input  logic               gclk,
  input  logic               rst_n,
  input  logic               cfg_update,
  input  logic               cfg_enable,
  input  logic [PANEL_W-1:0] cfg_panel,
  input  logic               start_ready,
  input  logic               frame_continue,
  input  logic               frame_empty,
  output logic               end_underflow,
  input  logic               lost,
  input  logic [23:0]        pix_rgb,
  output logic               pix_pop,
  output logic               line_start,
  output logic [2:0]         lines_to_end,
  output logic               last_pixel,
  output logic [11:0]        h_active,
  output logic               aligned,
  output logic               seek,
  output logic               line_strobe,
  output logic [23:0]        pnl_rgb,
  output logic               pnl_de,
  output logic               pnl_hs,
  output logic               pnl_vs,
  output logic               ev_realign,
  input  logic               cnt_clear,
  output logic [15:0]        cnt_realign
);

  // a line and a frame are each four segments: active, front porch, sync, back porch
  localparam logic [1:0] ACTIVE = 2'd0;
  localparam logic [1:0] FRONT  = 2'd1;
  localparam logic [1:0] SYNC   = 2'd2;
  localparam logic [1:0] BACK   = 2'd3;

  // next segment that is not empty
  function automatic logic [1:0] next_segment(input logic [1:0] segment, input logic [3:0] filled);
    logic [1:0] result;
    result = ACTIVE;
    if ((segment == ACTIVE) && filled[FRONT]) begin
      result = FRONT;
    end else if (((segment == ACTIVE) || (segment == FRONT)) && filled[SYNC]) begin
      result = SYNC;
    end else if ((segment != BACK) && filled[BACK]) begin
      result = BACK;
    end
    return result;
  endfunction

  // lengths in use, taken while stopped and at the end of a frame that follows an apply
  logic [11:0] h_length [4];
  logic [11:0] v_length [4];
  logic [3:0]  h_filled;
  logic [3:0]  v_filled;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      h_filled[i] = h_length[i] != 12'd0;
      v_filled[i] = v_length[i] != 12'd0;
    end
  end

  // raster position of the next cycle: segment and cycles left in it, counting down to 1
  logic        running;
  logic [1:0]  h_segment;
  logic [11:0] h_left;
  logic        h_first;
  logic [1:0]  v_segment;
  logic [11:0] v_left;
  logic [1:0]  h_next;
  logic [1:0]  v_next;
  logic        h_segment_end;
  logic        v_segment_end;
  logic        line_end;
  logic        frame_end;

  assign h_next        = next_segment(h_segment, h_filled);
  assign v_next        = next_segment(v_segment, v_filled);
  assign h_segment_end = h_left == 12'd1;
  assign v_segment_end = v_left == 12'd1;
  assign line_end      = h_segment_end & (h_next == ACTIVE);
  assign frame_end     = line_end & v_segment_end & (v_next == ACTIVE);

  // start, park at the end of a frame, realign; a disabled stream finishes its frame whatever its data does
  logic start_now;
  logic lose_now;
  logic lose_alignment;
  logic stop_now;

  assign start_now      = ~running & start_ready & cfg_enable & ~lost;
  assign lose_now       = cfg_enable & lost;
  assign lose_alignment = running & (lose_now | (frame_end & cfg_enable & ~frame_continue));
  assign stop_now       = running & (lose_now | (frame_end & (~cfg_enable | ~frame_continue)));

  // a frame end with nothing written past the head stops the raster before the next frame reads the empty buffer
  assign end_underflow = running & frame_end & cfg_enable & ~frame_continue & frame_empty;

  logic pending;
  logic load;

  assign load = ~running | (frame_end & pending);

  // lengths of the next frame, from the configuration when it is taken at this frame end
  logic [11:0] cfg_length [8];
  logic [11:0] h_length_next [4];
  logic [11:0] v_length_next [4];

  assign cfg_length[0] = cfg_panel[P_H_ACTIVE +: 12];
  assign cfg_length[1] = cfg_panel[P_H_FRONT +: 12];
  assign cfg_length[2] = cfg_panel[P_H_SYNC +: 12];
  assign cfg_length[3] = cfg_panel[P_H_BACK +: 12];
  assign cfg_length[4] = cfg_panel[P_V_ACTIVE +: 12];
  assign cfg_length[5] = cfg_panel[P_V_FRONT +: 12];
  assign cfg_length[6] = cfg_panel[P_V_SYNC +: 12];
  assign cfg_length[7] = cfg_panel[P_V_BACK +: 12];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      h_length_next[i] = load ? cfg_length[i] : h_length[i];
      v_length_next[i] = load ? cfg_length[4+i] : v_length[i];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= 1'b0;
      h_length[0] <= RST_H_ACTIVE;
      h_length[1] <= RST_H_FRONT;
      h_length[2] <= RST_H_SYNC;
      h_length[3] <= RST_H_BACK;
      v_length[0] <= RST_V_ACTIVE;
      v_length[1] <= RST_V_FRONT;
      v_length[2] <= RST_V_SYNC;
      v_length[3] <= RST_V_BACK;
    end else begin
      pending <= cfg_update | (pending & ~load);
      for (int i = 0; i < 4; i++) begin
        h_length[i] <= h_length_next[i];
        v_length[i] <= v_length_next[i];
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      h_segment <= ACTIVE;
      h_left    <= RST_H_ACTIVE;
      h_first   <= 1'b1;
      v_segment <= ACTIVE;
      v_left    <= RST_V_ACTIVE;
    end else if (start_now) begin
      running   <= 1'b1;
      h_segment <= ACTIVE;
      h_left    <= h_length_next[ACTIVE];
      h_first   <= 1'b1;
      v_segment <= ACTIVE;
      v_left    <= v_length_next[ACTIVE];
    end else if (running) begin
      running <= ~stop_now;
      h_first <= h_segment_end;
      if (h_segment_end) begin
        h_segment <= h_next;
        h_left    <= h_length_next[h_next];
      end else begin
        h_left <= h_left - 12'd1;
      end
      if (line_end) begin
        if (v_segment_end) begin
          v_segment <= v_next;
          v_left    <= v_length_next[v_next];
        end else begin
          v_left <= v_left - 12'd1;
        end
      end
    end
  end

  // raster flags of this cycle
  logic       show;
  logic       active_now;
  logic       last_line_now;
  logic       line_start_now;
  logic [2:0] lines_left_now;
  logic [2:0] frame_lines_now;
  logic       de_flag;
  logic       hs_flag;
  logic       vs_flag;
  logic       strobe_flag;
  logic       line_start_flag;
  logic [2:0] lines_to_end_flag;
  logic       last_pixel_flag;
  logic [11:0] h_active_flag;

  assign show          = running & ~lose_now;
  assign active_now    = (h_segment == ACTIVE) & (v_segment == ACTIVE);
  assign last_line_now = active_now & v_segment_end;

  // the head is at a line start at the first pixel of each line and in vertical blanking, where it waits at the
  // next frame, whose lengths are those that wait for this frame's end, if any; lines_to_end is 0 for more than
  // five lines
  logic [11:0] next_h_active;
  logic [11:0] next_v_active;

  assign next_h_active   = pending ? cfg_length[0] : h_length[ACTIVE];
  assign next_v_active   = pending ? cfg_length[4] : v_length[ACTIVE];
  assign line_start_now  = (active_now & h_first) | (v_segment != ACTIVE);
  assign lines_left_now  = (v_left <= 12'd5) ? v_left[2:0] : 3'd0;
  assign frame_lines_now = (next_v_active <= 12'd5) ? next_v_active[2:0] : 3'd0;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      de_flag           <= 1'b0;
      hs_flag           <= 1'b0;
      vs_flag           <= 1'b0;
      strobe_flag       <= 1'b0;
      line_start_flag   <= 1'b0;
      lines_to_end_flag <= '0;
      last_pixel_flag   <= 1'b0;
      h_active_flag     <= RST_H_ACTIVE;
    end else begin
      de_flag           <= show & active_now;
      hs_flag           <= show & (h_segment == SYNC);
      vs_flag           <= show & (v_segment == SYNC);
      strobe_flag       <= show & active_now & h_first;
      line_start_flag   <= show & line_start_now;
      lines_to_end_flag <= active_now ? lines_left_now : frame_lines_now;
      last_pixel_flag   <= show & last_line_now & h_segment_end;
      h_active_flag     <= active_now ? h_length[ACTIVE] : next_h_active;
    end
  end

  assign pix_pop      = de_flag;
  assign line_start   = line_start_flag;
  assign lines_to_end = lines_to_end_flag;
  assign last_pixel   = last_pixel_flag;
  assign h_active   = h_active_flag;
  assign aligned    = running;

  // panel outputs, the lost alignment and the start after waiting for alignment
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pnl_rgb     <= '0;
      pnl_de      <= 1'b0;
      line_strobe <= 1'b0;
      seek        <= 1'b0;
      ev_realign  <= 1'b0;
    end else begin
      pnl_rgb     <= de_flag ? pix_rgb : 24'd0;
      pnl_de      <= de_flag;
      line_strobe <= strobe_flag;
      seek        <= lose_alignment;
      ev_realign  <= start_now;
    end
  end

  // sync polarity runs on the free clock so that a stopped stream shows the configured inactive level
  logic hs_active_high;
  logic vs_active_high;
  logic hs_flag_polarity;
  logic vs_flag_polarity;

  // the polarity taken at a frame end is delayed a cycle to line up with the raster flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_active_high   <= 1'b1;
      vs_active_high   <= 1'b1;
      hs_flag_polarity <= 1'b1;
      vs_flag_polarity <= 1'b1;
      pnl_hs           <= 1'b0;
      pnl_vs           <= 1'b0;
    end else begin
      if (load) begin
        hs_active_high <= cfg_panel[P_HS_POL];
        vs_active_high <= cfg_panel[P_VS_POL];
      end
      hs_flag_polarity <= hs_active_high;
      vs_flag_polarity <= vs_active_high;
      pnl_hs           <= hs_flag ~^ hs_flag_polarity;
      pnl_vs           <= vs_flag ~^ vs_flag_polarity;
    end
  end

  // realign counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_realign <= '0;
    end else if (cnt_clear) begin
      cnt_realign <= {15'd0, ev_realign};
    end else if (ev_realign && (cnt_realign != 16'hffff)) begin
      cnt_realign <= cnt_realign + 16'd1;
    end
  end

endmodule
