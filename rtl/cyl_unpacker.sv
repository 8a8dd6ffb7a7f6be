module cyl_unpacker (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,
  input  logic        cfg_enable,
  input  logic [23:0] cfg_fill,
  output logic        mem_en,
  output logic        mem_we,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_din,
  input  logic [63:0] mem_dout,
  input  logic [9:0]  wr_ptr_gray,
  output logic [9:0]  rd_ptr_gray,
  input  logic [12:0] fs_ptr,
  input  logic        fs_toggle,
  output logic        clr_req,
  input  logic        clr_ack,
  input  logic        realign_req,
  output logic [9:0]  occupancy,
  output logic        busy,
  input  logic        pix_pop,
  input  logic        line_start,
  input  logic [2:0]  lines_to_end,
  input  logic        last_pixel,
  input  logic [11:0] h_active,
  input  logic        aligned,
  input  logic        seek,
  output logic [23:0] pix_rgb,
  output logic        lost,
  output logic        start_ready,
  output logic        frame_continue,
  output logic        frame_empty,
  input  logic        end_underflow,
  output logic        ev_underflow,
  input  logic        cnt_clear,
  output logic [15:0] cnt_underflow
);

  typedef enum logic [2:0] {
    OFF     = 3'd0,
    INIT    = 3'd1,
    RELEASE = 3'd2,
    SEEK    = 3'd3,
    READ    = 3'd4
  } mode_t;

  mode_t mode;

  // crossings from the link side
  logic [9:0] wr_gray_sync;
  logic       fs_toggle_sync;
  logic       clr_ack_sync;
  logic       realign_sync;

  cyl_sync #(
    .WIDTH (10)
  ) u_wr_sync (
    .clk   (gclk),
    .rst_n (rst_n),
    .d     (wr_ptr_gray),
    .q     (wr_gray_sync)
  );

  cyl_sync #(
    .WIDTH (3)
  ) u_flag_sync (
    .clk   (gclk),
    .rst_n (rst_n),
    .d     ({realign_req, clr_ack, fs_toggle}),
    .q     ({realign_sync, clr_ack_sync, fs_toggle_sync})
  );

  logic [9:0] wr_bin_next;
  logic [9:0] wr_bin;
  logic       fs_toggle_prev;
  logic       realign_prev;
  logic       fs_change;
  logic       realign_change;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      wr_bin_next[i] = ^(wr_gray_sync >> i);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_bin         <= '0;
      fs_toggle_prev <= 1'b0;
      realign_prev   <= 1'b0;
    end else begin
      wr_bin         <= wr_bin_next;
      fs_toggle_prev <= fs_toggle_sync;
      realign_prev   <= realign_sync;
    end
  end

  assign fs_change      = fs_toggle_sync != fs_toggle_prev;
  assign realign_change = realign_sync != realign_prev;

  // pointers
  logic [9:0]  rd;
  logic [1:0]  fill_phase;
  logic [12:0] head;
  logic [9:0]  fetch;
  logic [1:0]  count;
  logic [1:0]  held;
  logic        run_mode;
  logic        fs_mode;

  assign run_mode = (mode == SEEK) | (mode == READ);
  assign fs_mode  = run_mode | (mode == RELEASE);

  // frame-start pointers not yet passed, oldest first, as runs of equal spacing. a run holds its first pointer,
  // the spacing and the number of pointers, so a stream of equal frames needs one run however short its frames.
  // pointers are byte positions with their lap bit, and a spacing is taken modulo the lap.
  localparam int FS_RUNS = 4;

  logic [12:0] fs_capture;
  logic        fs_arrived;
  logic [12:0] fs_first [FS_RUNS];
  logic [12:0] fs_space [FS_RUNS];
  logic [10:0] fs_count [FS_RUNS];
  logic [2:0]  fs_runs;
  logic [12:0] fs_last;
  logic [1:0]  fs_tail;
  logic [12:0] fs_gap;
  logic        fs_extend;
  logic        fs_valid;
  logic [12:0] fs_front;
  logic [9:0]  fs_rd_gap;
  logic [12:0] fs_head_gap;
  logic        fs_behind_rd;
  logic        fs_behind_head;
  logic        fs_push;
  logic        fs_pop;
  logic        fs_clear;

  assign fs_valid       = fs_runs != 3'd0;
  assign fs_front       = fs_first[0];
  assign fs_rd_gap      = fs_front[12:3] - rd;
  assign fs_head_gap    = fs_front - head;
  assign fs_behind_rd   = fs_rd_gap[9] & (fs_rd_gap[8:0] != 9'd0);
  assign fs_behind_head = fs_head_gap[12] & (fs_head_gap[11:0] != 12'd0);

  // read window: w0 holds the head pixel's first byte
  logic [63:0]  w0;
  logic [63:0]  w1;
  logic [63:0]  w2;
  logic [127:0] window;
  logic [2:0]   head_offset;
  logic         pix_ok;
  logic         underflow;
  logic         pop;
  logic         word_pop;

  assign window      = {w0, w1};
  assign head_offset = head[2:0];
  assign pix_ok      = (head_offset[2] & head_offset[1]) ? (held >= 2'd2) : (held != 2'd0);
  assign pix_rgb     = pix_ok ? window[127 - 8*head_offset -: 24] : cfg_fill;
  assign underflow   = (mode == READ) & pix_pop & ~pix_ok;
  assign pop         = (mode == READ) & pix_pop & pix_ok;
  assign word_pop    = pop & (head_offset >= 3'd5);

  assign lost = underflow | (run_mode & realign_change);

  // end of the frame, known from the head at the start of one of its last five lines
  logic [12:0] line_bytes;
  logic [12:0] rest_bytes;
  logic [12:0] end_byte;
  logic        end_valid;
  logic        refetch;

  assign line_bytes = {h_active, 1'b0} + {1'b0, h_active};
  assign refetch    = pop & last_pixel;

  always_comb begin
    case (lines_to_end)
      3'd1:    rest_bytes = line_bytes;
      3'd2:    rest_bytes = {line_bytes[11:0], 1'b0};
      3'd3:    rest_bytes = {line_bytes[11:0], 1'b0} + line_bytes;
      3'd4:    rest_bytes = {line_bytes[10:0], 2'b00};
      3'd5:    rest_bytes = {line_bytes[10:0], 2'b00} + line_bytes;
      default: rest_bytes = '0;
    endcase
  end

  // mode changes
  logic go_off;
  logic flush;
  logic at_fs;

  assign go_off = ~cfg_enable & ~aligned & (mode != OFF);
  assign flush  = seek | (run_mode & realign_change) | underflow;
  assign at_fs  = fs_valid & (rd == fs_front[12:3]);

  // a frame start beyond the write pointer is kept: the published pointer trails a skip by up to 512 words.
  // a pointer that follows the last one by its run's spacing joins that run, and a run of one takes any spacing.
  // a captured pointer goes in before any pointer leaves.
  assign fs_clear  = ~fs_mode | realign_change;
  assign fs_tail   = 2'(fs_runs - 3'd1);
  assign fs_gap    = fs_capture - fs_last;
  assign fs_extend = fs_valid & (fs_count[fs_tail] != '1)
                   & ((fs_count[fs_tail] == 11'd1) | (fs_gap == fs_space[fs_tail]));
  assign fs_push   = fs_arrived & (fs_extend | (fs_runs != 3'(FS_RUNS)));
  assign fs_pop    = ~fs_arrived & fs_valid & (((mode == SEEK) & fs_behind_rd) | ((mode == READ) & fs_behind_head));

  // port b: reads have priority, clears fill the idle cycles
  logic slots_free;
  logic word_ready;
  logic read_go;
  logic clear_go;

  // the last word of a frame may be read before it is complete because the packer writes its bytes
  // while it waits for the next frame, and the window is read again after the frame's last pixel
  logic [9:0] fetch_gap;
  logic       end_word;

  assign fetch_gap  = wr_bin - fetch;
  assign end_word   = end_valid & (end_byte[2:0] != 3'd0) & (fetch == wr_bin) & (fetch == end_byte[12:3]);
  assign slots_free = (count != 2'd3) | word_pop;
  assign word_ready = ((fetch_gap != 10'd0) & ~(fetch_gap[9] & (fetch_gap[8:0] != 9'd0))) | end_word;
  assign read_go    = (mode == READ) & ~flush & ~go_off & ~refetch & slots_free & word_ready;

  always_comb begin
    clear_go = 1'b0;
    if (!go_off) begin
      case (mode)
        INIT:    clear_go = ~rd[9];
        SEEK:    clear_go = (rd != wr_bin) & ~at_fs & ~fs_arrived;
        READ:    clear_go = ~read_go & (rd != head[12:3]);
        default: clear_go = 1'b0;
      endcase
    end
  end

  // fill_phase is the component that byte 0 of word rd carries when the packer next writes it.
  // the ring holds 4,096 bytes, one more than a multiple of 3, so the phase moves by two
  // components a word and by one a lap.
  logic [7:0]  fill_r;
  logic [7:0]  fill_g;
  logic [7:0]  fill_b;
  logic [63:0] fill_word;

  assign fill_r = cfg_fill[23:16];
  assign fill_g = cfg_fill[15:8];
  assign fill_b = cfg_fill[7:0];

  always_comb begin
    case (fill_phase)
      2'd1:    fill_word = {fill_g, fill_b, fill_r, fill_g, fill_b, fill_r, fill_g, fill_b};
      2'd2:    fill_word = {fill_b, fill_r, fill_g, fill_b, fill_r, fill_g, fill_b, fill_r};
      default: fill_word = {fill_r, fill_g, fill_b, fill_r, fill_g, fill_b, fill_r, fill_g};
    endcase
  end

  // memory port registers and the capture register at the macro pins
  logic        mem_en_q;
  logic        mem_we_q;
  logic [8:0]  mem_addr_q;
  logic [63:0] mem_din_q;
  logic        read_q1;
  logic        read_q2;
  logic [63:0] capture;
  logic        capture_valid;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en_q      <= 1'b0;
      mem_we_q      <= 1'b0;
      mem_addr_q    <= '0;
      mem_din_q     <= '0;
      read_q1       <= 1'b0;
      read_q2       <= 1'b0;
      capture       <= '0;
      capture_valid <= 1'b0;
    end else begin
      mem_en_q      <= read_go | clear_go;
      mem_we_q      <= ~read_go;
      mem_addr_q    <= read_go ? fetch[8:0] : rd[8:0];
      mem_din_q     <= fill_word;
      read_q1       <= read_go;
      read_q2       <= read_q1 & ~flush & ~go_off & ~refetch;
      capture       <= mem_dout;
      capture_valid <= read_q2 & ~flush & ~go_off & ~refetch;
    end
  end

  assign mem_en   = mem_en_q;
  assign mem_we   = mem_we_q;
  assign mem_addr = mem_addr_q;
  assign mem_din  = mem_din_q;

  // window shift on a word pop, the captured word joins behind the held words
  logic [1:0] held_after_pop;
  logic [9:0] head_next_word;

  assign held_after_pop = held - {1'b0, word_pop};
  assign head_next_word = 10'((head + 13'd3) >> 3);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      w0 <= '0;
      w1 <= '0;
      w2 <= '0;
    end else if (mode == READ) begin
      if (word_pop) begin
        w0 <= (held >= 2'd2) ? w1 : capture;
        w1 <= (held == 2'd3) ? w2 : capture;
        w2 <= capture;
      end else begin
        w0 <= (held != 2'd0) ? w0 : capture;
        w1 <= (held >= 2'd2) ? w1 : capture;
        w2 <= (held == 2'd3) ? w2 : capture;
      end
    end
  end

  // read state
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mode       <= OFF;
      clr_req    <= 1'b1;
      rd         <= '0;
      fill_phase <= '0;
      head       <= '0;
      fetch      <= '0;
      count      <= '0;
      held       <= '0;
      end_byte   <= '0;
      end_valid  <= 1'b0;
    end else begin
      if (clear_go) begin
        rd         <= rd + 10'd1;
        fill_phase <= (fill_phase == 2'd0) ? 2'd2 : fill_phase - 2'd1;
      end

      if (go_off) begin
        mode    <= OFF;
        clr_req <= 1'b1;
        count   <= '0;
        held    <= '0;
      end else begin
        case (mode)
          OFF: begin
            if (cfg_enable) begin
              mode       <= INIT;
              rd         <= '0;
              fill_phase <= '0;
            end
          end
          INIT: begin
            if (rd[9] && clr_ack_sync) begin
              mode <= RELEASE;
              rd   <= '0;
            end
          end
          RELEASE: begin
            if (rd_ptr_gray == 10'd0) begin
              clr_req <= 1'b0;
            end
            if (!clr_req && !clr_ack_sync) begin
              mode <= SEEK;
            end
          end
          SEEK: begin
            if (at_fs && !flush && !aligned) begin
              mode  <= READ;
              head  <= fs_front;
              fetch <= rd;
              count <= '0;
              held  <= '0;
            end
          end
          READ: begin
            if (flush) begin
              mode      <= SEEK;
              count     <= '0;
              held      <= '0;
              end_valid <= 1'b0;
            end else if (refetch) begin
              head      <= head + 13'd3;
              fetch     <= head_next_word;
              count     <= '0;
              held      <= '0;
              end_valid <= 1'b0;
            end else begin
              if (pop) begin
                head <= head + 13'd3;
              end
              if (line_start) begin
                end_byte  <= head + rest_bytes;
                end_valid <= lines_to_end != 3'd0;
              end
              if (read_go) begin
                fetch <= fetch + 10'd1;
              end
              count <= count - {1'b0, word_pop} + {1'b0, read_go};
              held  <= held_after_pop + {1'b0, capture_valid};
            end
          end
          default: begin
            mode <= OFF;
          end
        endcase
      end
    end
  end

  // the pointer is captured after its synchronized toggle and goes into the runs in the next cycle, while a
  // seeking stream holds its clearing so that it cannot pass the frame's first word meanwhile
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fs_capture <= '0;
      fs_arrived <= 1'b0;
    end else begin
      fs_arrived <= fs_change & ~fs_clear;
      if (fs_change) begin
        fs_capture <= fs_ptr;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fs_runs <= '0;
      fs_last <= '0;
      for (int i = 0; i < FS_RUNS; i++) begin
        fs_first[i] <= '0;
        fs_space[i] <= '0;
        fs_count[i] <= '0;
      end
    end else if (fs_clear) begin
      fs_runs <= '0;
    end else if (fs_push) begin
      fs_last <= fs_capture;
      if (fs_extend) begin
        for (int i = 0; i < FS_RUNS; i++) begin
          if (fs_tail == 2'(i)) begin
            fs_count[i] <= fs_count[i] + 11'd1;
            if (fs_count[i] == 11'd1) begin
              fs_space[i] <= fs_gap;
            end
          end
        end
      end else begin
        fs_runs <= fs_runs + 3'd1;
        for (int i = 0; i < FS_RUNS; i++) begin
          if (fs_runs == 3'(i)) begin
            fs_first[i] <= fs_capture;
            fs_count[i] <= 11'd1;
          end
        end
      end
    end else if (fs_pop && (fs_count[0] == 11'd1)) begin
      fs_runs <= fs_runs - 3'd1;
      for (int i = 0; i < FS_RUNS - 1; i++) begin
        fs_first[i] <= fs_first[i + 1];
        fs_space[i] <= fs_space[i + 1];
        fs_count[i] <= fs_count[i + 1];
      end
    end else if (fs_pop) begin
      fs_first[0] <= fs_first[0] + fs_space[0];
      fs_count[0] <= fs_count[0] - 11'd1;
    end
  end

  // at the head the next frame follows, or nothing has been written past it yet
  logic [9:0] head_gap;
  logic       head_passed;

  assign head_gap    = wr_bin - head[12:3];
  assign head_passed = (head_gap != 10'd0) & (~head_gap[9] | (head_gap[8:0] == 9'd0));

  // pointer to the link side, published once the packer holds its pointers clear
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr_gray <= '0;
    end else if ((mode != OFF) && (mode != INIT)) begin
      rd_ptr_gray <= rd ^ (rd >> 1);
    end
  end

  // status towards the timing generator and the clock tracking
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy      <= '0;
      start_ready    <= 1'b0;
      frame_continue <= 1'b0;
      frame_empty    <= 1'b0;
      ev_underflow   <= 1'b0;
    end else begin
      occupancy      <= run_mode ? (wr_bin - rd) : 10'd0;
      start_ready    <= (mode == READ) & ~aligned & ~flush & (held == 2'd3) & (occupancy[9] | occupancy[8]);
      frame_continue <= (mode == READ) & fs_valid & (fs_front == head);
      frame_empty    <= (mode == READ) & ~fs_valid & ~head_passed;
      ev_underflow   <= (underflow & cfg_enable) | end_underflow;
    end
  end

  assign busy = mode != OFF;

  // underflow counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_underflow <= '0;
    end else if (cnt_clear) begin
      cnt_underflow <= {15'd0, ev_underflow};
    end else if (ev_underflow && (cnt_underflow != 16'hffff)) begin
      cnt_underflow <= cnt_underflow + 16'd1;
    end
  end

endmodule
