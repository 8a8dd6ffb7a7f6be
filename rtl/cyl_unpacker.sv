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
  input  logic [11:0] fs_ptr,
  input  logic        fs_toggle,
  output logic        clr_req,
  input  logic        clr_ack,
  input  logic        realign_req,
  output logic [9:0]  occupancy,
  output logic        busy,
  input  logic        pix_pop,
  input  logic        last_line,
  input  logic        last_pixel,
  input  logic [11:0] h_active,
  input  logic        aligned,
  input  logic        seek,
  output logic [23:0] pix_rgb,
  output logic        lost,
  output logic        start_ready,
  output logic        head_at_fs,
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
  logic [11:0] fs_reg;
  logic        fs_valid;
  logic        run_mode;

  assign run_mode = (mode == SEEK) | (mode == READ);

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

  // end of the frame, known from the first pixel of its last line
  logic [11:0] line_bytes;
  logic [11:0] end_byte;
  logic        end_valid;
  logic        refetch;

  assign line_bytes = {h_active[10:0], 1'b0} + h_active;
  assign refetch    = pop & last_pixel;

  // mode changes
  logic go_off;
  logic flush;
  logic at_fs;
  logic fs_far;

  assign go_off = ~cfg_enable & ~aligned & (mode != OFF);
  assign flush  = seek
                | (run_mode & realign_change)
                | ((mode == READ) & ~aligned & fs_change & ~start_ready);
  assign at_fs  = fs_valid & (rd[8:0] == fs_reg[11:3]);
  assign fs_far = fs_valid & ({1'b0, fs_reg[11:3] - rd[8:0]} > (wr_bin - rd));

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
  assign end_word   = end_valid & (end_byte[2:0] != 3'd0) & (fetch == wr_bin) & (fetch[8:0] == end_byte[11:3]);
  assign slots_free = (count != 2'd3) | word_pop;
  assign word_ready = ((fetch_gap != 10'd0) & ~(fetch_gap[9] & (fetch_gap[8:0] != 9'd0))) | end_word;
  assign read_go    = (mode == READ) & ~flush & ~go_off & ~refetch & slots_free & word_ready;

  always_comb begin
    clear_go = 1'b0;
    if (!go_off) begin
      case (mode)
        INIT:    clear_go = ~rd[9];
        SEEK:    clear_go = (rd != wr_bin) & ~at_fs;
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
      fs_reg     <= '0;
      fs_valid   <= 1'b0;
      end_byte   <= '0;
      end_valid  <= 1'b0;
    end else begin
      if (clear_go) begin
        rd         <= rd + 10'd1;
        fill_phase <= (fill_phase == 2'd0) ? 2'd2 : fill_phase - 2'd1;
      end

      if (run_mode && fs_change) begin
        fs_reg   <= fs_ptr;
        fs_valid <= 1'b1;
      end else if (!run_mode || (realign_change && run_mode) || ((mode == SEEK) && fs_far)) begin
        fs_valid <= 1'b0;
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
            if (at_fs && !flush && !fs_change) begin
              mode  <= READ;
              head  <= {rd, fs_reg[2:0]};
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
              if (pop && last_line) begin
                end_byte  <= head[11:0] + line_bytes;
                end_valid <= 1'b1;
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
      occupancy    <= '0;
      start_ready  <= 1'b0;
      head_at_fs   <= 1'b0;
      ev_underflow <= 1'b0;
    end else begin
      occupancy    <= run_mode ? (wr_bin - rd) : 10'd0;
      start_ready  <= (mode == READ) & ~aligned & ~flush & (held == 2'd3) & (occupancy[9] | occupancy[8]);
      head_at_fs   <= fs_valid & (head[11:0] == fs_reg);
      ev_underflow <= underflow;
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
