module cyl_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_enable,
  input  logic [1:0]  in_pix_count,
  input  logic [47:0] in_pix_data,
  input  logic        in_skip,
  input  logic [20:0] in_skip_count,
  input  logic        in_frame_start,
  output logic        mem_en,
  output logic        mem_we,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_din,
  output logic [63:0] mem_mask,
  output logic [9:0]  wr_ptr_gray,
  input  logic [9:0]  rd_ptr_gray,
  output logic [12:0] fs_ptr,
  output logic        fs_toggle,
  input  logic        clr_req,
  output logic        clr_ack,
  output logic        realign_req,
  output logic        ev_overflow,
  input  logic        cnt_clear,
  output logic [15:0] cnt_overflow
);

  typedef enum logic [1:0] {
    CLEARED = 2'd0,
    DROP    = 2'd1,
    RUN     = 2'd2
  } state_t;

  // input register next to the router's wires
  logic [1:0]  pix_count_q;
  logic [47:0] pix_data_q;
  logic        skip_q;
  logic [20:0] skip_count_q;
  logic        frame_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_count_q   <= '0;
      pix_data_q    <= '0;
      skip_q        <= 1'b0;
      skip_count_q  <= '0;
      frame_start_q <= 1'b0;
    end else begin
      pix_count_q   <= in_pix_count;
      pix_data_q    <= in_pix_data;
      skip_q        <= in_skip;
      skip_count_q  <= in_skip_count;
      frame_start_q <= in_frame_start;
    end
  end

  // clear request from the pixel side
  logic clr_req_sync;

  cyl_sync u_clr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clr_req),
    .q     (clr_req_sync)
  );

  // datapath clock
  state_t      state;
  logic [12:0] byte_pos;
  logic [9:0]  pub_ptr;
  logic [2:0]  fs_hold;
  logic        fs_pending;
  logic        mem_en_q;
  logic        dirty;
  logic        in_busy;
  logic        router_busy;
  logic        gate_en;
  logic        gclk;

  assign router_busy = (in_pix_count != 2'd0) | in_skip | in_frame_start;
  assign in_busy     = (pix_count_q != 2'd0) | skip_q | frame_start_q;

  // the gate stays open until the pipeline, the pointer and the frame-start hold are idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_en <= 1'b0;
    end else begin
      gate_en <= cfg_enable
               | router_busy
               | in_busy
               | mem_en_q
               | dirty
               | ev_overflow
               | (pub_ptr != byte_pos[12:3])
               | (fs_hold != 3'd0)
               | fs_pending
               | (clr_req_sync != clr_ack);
    end
  end

  cyl_clkgate u_clkgate (
    .clk     (clk),
    .enable  (gate_en),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // read pointer from the pixel side
  logic [9:0] rd_gray_sync;
  logic [9:0] rd_bin_next;
  logic [9:0] rd_bin;

  cyl_sync #(
    .WIDTH (10)
  ) u_rd_sync (
    .clk   (gclk),
    .rst_n (rst_n),
    .d     (rd_ptr_gray),
    .q     (rd_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      rd_bin_next[i] = ^(rd_gray_sync >> i);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin <= '0;
    end else begin
      rd_bin <= rd_bin_next;
    end
  end

  // free words in the ring
  logic [9:0] occupied;
  logic [9:0] free_words;
  logic       word_free;

  assign occupied   = byte_pos[12:3] - rd_bin;
  assign free_words = 10'd512 - occupied;
  assign word_free  = ~occupied[9];

  // pixel bytes placed at the write offset
  logic [2:0]   offset;
  logic [3:0]   pix_bytes;
  logic         pix_cross;
  logic [5:0]   pix_byte_mask;
  logic [15:0]  new_mask;
  logic [127:0] window;

  assign offset        = byte_pos[2:0];
  assign pix_bytes     = {pix_count_q, 1'b0} + {2'd0, pix_count_q};
  assign pix_cross     = ({1'b0, offset} + pix_bytes) > 4'd7;
  assign pix_byte_mask = {{3{pix_count_q != 2'd0}}, {3{pix_count_q[1]}}};
  assign new_mask      = {pix_byte_mask, 10'd0} >> offset;
  assign window        = {pix_data_q, 80'd0} >> {offset, 3'b000};

  // assembly of the word being filled
  logic [63:0] asm_data;
  logic [7:0]  asm_mask;
  logic [63:0] merged_data;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      merged_data[8*k +: 8] = new_mask[8+k] ? window[64+8*k +: 8] : asm_data[8*k +: 8];
    end
  end

  // skip length in bytes and words
  logic        skip_large;
  logic [12:0] skip_bytes;
  logic [9:0]  skip_words;

  assign skip_large = skip_count_q[20:11] != 10'd0;
  assign skip_bytes = {1'b0, skip_count_q[10:0], 1'b0} + {2'd0, skip_count_q[10:0]};
  assign skip_words = 10'(({10'd0, offset} + skip_bytes) >> 3);

  // one step of the write position
  logic        active;
  logic        overflow_now;
  logic        fs_accept;
  logic        write_now;
  logic [63:0] write_data;
  logic [7:0]  write_mask;
  logic [12:0] byte_pos_next;
  logic [63:0] asm_data_next;
  logic [7:0]  asm_mask_next;
  logic        dirty_next;
  state_t      state_next;

  assign active = (state == RUN) | ((state == DROP) & frame_start_q);

  always_comb begin
    overflow_now  = 1'b0;
    write_now     = 1'b0;
    write_data    = merged_data;
    write_mask    = asm_mask | new_mask[15:8];
    byte_pos_next = byte_pos;
    asm_data_next = asm_data;
    asm_mask_next = asm_mask;
    dirty_next    = dirty;
    state_next    = active ? RUN : state;

    if (active && skip_q) begin
      if (skip_large || (skip_words > free_words)) begin
        overflow_now = 1'b1;
      end else begin
        byte_pos_next = byte_pos + skip_bytes;
        if (skip_words != 10'd0) begin
          write_now     = asm_mask != 8'd0;
          write_data    = asm_data;
          write_mask    = asm_mask;
          asm_mask_next = 8'd0;
          dirty_next    = 1'b0;
        end
      end
    end else if (active && (pix_count_q != 2'd0)) begin
      if (pix_cross && !word_free) begin
        overflow_now = 1'b1;
      end else begin
        byte_pos_next = byte_pos + {9'd0, pix_bytes};
        if (pix_cross) begin
          write_now     = 1'b1;
          asm_data_next = window[63:0];
          asm_mask_next = new_mask[7:0];
          dirty_next    = new_mask[7:0] != 8'd0;
        end else begin
          asm_data_next = merged_data;
          asm_mask_next = asm_mask | new_mask[15:8];
          dirty_next    = 1'b1;
        end
      end
    end else if (active && dirty && word_free) begin
      // a part-filled word is written in a cycle without pixels so that the last bytes of a frame
      // reach the memory before the next frame starts, and it counts as written only once complete
      write_now  = 1'b1;
      write_data = asm_data;
      write_mask = asm_mask;
      dirty_next = 1'b0;
    end

    // the word being filled is lost and the rest of the frame is dropped
    if (overflow_now) begin
      asm_mask_next = 8'd0;
      dirty_next    = 1'b0;
      state_next    = DROP;
    end
  end

  assign fs_accept = active & frame_start_q;

  // write position, assembly and the write port
  logic [8:0]  mem_addr_q;
  logic [63:0] mem_din_q;
  logic [7:0]  mem_mask_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= CLEARED;
      byte_pos    <= '0;
      asm_data    <= '0;
      asm_mask    <= '0;
      dirty       <= 1'b0;
      mem_en_q    <= 1'b0;
      mem_addr_q  <= '0;
      mem_din_q   <= '0;
      mem_mask_q  <= '0;
      clr_ack     <= 1'b0;
      realign_req <= 1'b0;
      ev_overflow <= 1'b0;
    end else begin
      clr_ack     <= clr_req_sync;
      mem_addr_q  <= byte_pos[11:3];
      mem_din_q   <= write_data;
      mem_mask_q  <= write_mask;
      ev_overflow <= 1'b0;
      if (clr_req_sync) begin
        state    <= CLEARED;
        byte_pos <= '0;
        asm_mask <= '0;
        dirty    <= 1'b0;
        mem_en_q <= 1'b0;
      end else if (state == CLEARED) begin
        state    <= DROP;
        mem_en_q <= 1'b0;
      end else if ((state == DROP) && !active) begin
        mem_en_q <= 1'b0;
      end else begin
        state    <= state_next;
        byte_pos <= byte_pos_next;
        asm_data <= asm_data_next;
        asm_mask <= asm_mask_next;
        dirty    <= dirty_next;
        mem_en_q <= write_now;
        if (overflow_now) begin
          realign_req <= ~realign_req;
          ev_overflow <= 1'b1;
        end
      end
    end
  end

  assign mem_en   = mem_en_q;
  assign mem_we   = mem_en_q;
  assign mem_addr = mem_addr_q;
  assign mem_din  = mem_din_q;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      mem_mask[8*k +: 8] = {8{mem_mask_q[k]}};
    end
  end

  // published write pointer, one word a cycle so that the gray code changes one bit at a time
  logic [9:0] pub_ptr_next;

  assign pub_ptr_next = pub_ptr + 10'd1;

  // the pointer waits while a frame start is held, because an unpacker that seeks after an overflow
  // would otherwise clear the frame's first word before the held frame start reaches it
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pub_ptr     <= '0;
      wr_ptr_gray <= '0;
    end else if (clr_req_sync) begin
      pub_ptr     <= '0;
      wr_ptr_gray <= '0;
    end else if ((pub_ptr != byte_pos[12:3]) && !fs_pending) begin
      pub_ptr     <= pub_ptr_next;
      wr_ptr_gray <= pub_ptr_next ^ (pub_ptr_next >> 1);
    end
  end

  // frame-start pointer, held for eight cycles after each toggle
  logic [12:0] fs_pending_ptr;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fs_ptr         <= '0;
      fs_toggle      <= 1'b0;
      fs_hold        <= '0;
      fs_pending     <= 1'b0;
      fs_pending_ptr <= '0;
    end else begin
      if (fs_hold != 3'd0) begin
        fs_hold <= fs_hold - 3'd1;
      end
      if (clr_req_sync) begin
        fs_pending <= 1'b0;
      end else if ((fs_hold == 3'd0) && (fs_accept || fs_pending)) begin
        fs_ptr     <= fs_accept ? byte_pos : fs_pending_ptr;
        fs_toggle  <= ~fs_toggle;
        fs_hold    <= 3'd7;
        fs_pending <= 1'b0;
      end else if (fs_accept) begin
        fs_pending     <= 1'b1;
        fs_pending_ptr <= byte_pos;
      end
    end
  end

  // overflow counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_overflow <= '0;
    end else if (cnt_clear) begin
      cnt_overflow <= {15'd0, ev_overflow};
    end else if (ev_overflow && (cnt_overflow != 16'hffff)) begin
      cnt_overflow <= cnt_overflow + 16'd1;
    end
  end

endmodule
