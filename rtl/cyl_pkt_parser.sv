module cyl_pkt_parser (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [39:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_resync,
  input  logic        in_uncorr,

  output logic        pk_start,
  output logic [3:0]  pk_vc,
  output logic [3:0]  pk_type,
  output logic [10:0] pk_len,
  output logic [39:0] pk_data,
  output logic [2:0]  pk_count,
  output logic        pk_end,
  output logic        pk_crc_ok,
  output logic        pk_abort,

  output logic        ev_pkt_err,
  input  logic        cnt_clear,
  output logic [15:0] cnt_packets,
  output logic [15:0] cnt_hdr_err,
  output logic [15:0] cnt_crc_err,
  output logic [15:0] cnt_ptr_err
);

  localparam logic [15:0] MAX_LENGTH = 16'd1024;

  // crc-8 of header bytes 0 to 2
  function automatic logic [7:0] header_check(input logic [23:0] bytes);
    logic [7:0] value;
    value = 8'h00;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      if (value[7] ^ bytes[bit_index]) begin
        value = {value[6:0], 1'b0} ^ 8'h07;
      end else begin
        value = {value[6:0], 1'b0};
      end
    end
    header_check = value;
  endfunction

  // crc-16 of the first count bytes
  function automatic logic [15:0] crc_bytes(input logic [15:0] state, input logic [39:0] bytes, input logic [2:0] count);
    logic [15:0] value;
    value = state;
    for (int bit_index = 39; bit_index >= 0; bit_index--) begin
      if (bit_index >= 40 - 8 * int'(count)) begin
        if (value[15] ^ bytes[bit_index]) begin
          value = {value[14:0], 1'b0} ^ 16'h1021;
        end else begin
          value = {value[14:0], 1'b0};
        end
      end
    end
    crc_bytes = value;
  endfunction

  function automatic logic header_length_good(input logic [15:0] length);
    header_length_good = length <= MAX_LENGTH;
  endfunction

  function automatic logic [2:0] low_left(input logic [15:0] length);
    low_left = (length > 16'd5) ? 3'd7 : 3'(length) + 3'd2;
  endfunction

  // word position and pointer
  logic [5:0] word_count;
  logic [5:0] word_index;
  logic [7:0] pointer;
  logic       pointer_good;
  logic       pointer_bad;
  logic [5:0] pointer_word;
  logic [2:0] pointer_lane;
  logic       pointer_armed;
  logic [5:0] pointer_word_held;
  logic [2:0] pointer_lane_held;
  logic       pointer_here;
  logic [2:0] pointer_here_lane;
  logic       in_skip;
  logic       after_uncorr;

  // the codeword after an uncorrectable one only refills the descrambler history, since its first 58 bits, the
  // pointer included, were descrambled with the uncorrected bits
  assign in_skip      = in_resync || in_uncorr || after_uncorr;
  assign word_index   = in_first ? 6'd0 : word_count;
  assign pointer      = in_data[39:32];
  assign pointer_good = (pointer != 8'd0) && (pointer <= 8'd245);
  assign pointer_bad  = (pointer == 8'd0) || ((pointer >= 8'd246) && (pointer != 8'd255));
  assign pointer_word = 6'(pointer / 8'd5);
  assign pointer_lane = 3'(pointer % 8'd5);

  always_comb begin
    if (in_first) begin
      pointer_here      = pointer_good && !in_skip && (pointer_word == 6'd0);
      pointer_here_lane = pointer_lane;
    end else begin
      pointer_here      = pointer_armed && (word_index == pointer_word_held);
      pointer_here_lane = pointer_lane_held;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count        <= '0;
      pointer_armed     <= 1'b0;
      pointer_word_held <= '0;
      pointer_lane_held <= '0;
      after_uncorr      <= 1'b0;
    end else if (in_valid) begin
      word_count <= word_index + 6'd1;
      if (in_first) begin
        pointer_armed     <= pointer_good && !in_skip;
        pointer_word_held <= pointer_word;
        pointer_lane_held <= pointer_lane;
      end
      if (in_last) begin
        after_uncorr <= in_uncorr;
      end
    end
  end

  // data lanes of words 0 and 49
  logic [2:0] in_lane_high;
  logic [7:0] in_low_byte [3];

  assign in_lane_high = in_last ? 3'd0 : 3'd4;

  for (genvar offset = 0; offset < 3; offset++) begin : g_in_low
    assign in_low_byte[offset] = in_first ? in_data[31 - 8 * offset -: 8] : in_data[39 - 8 * offset -: 8];
  end

  // a header that begins in lane 0 or lane 1 completes in the same word and is checked here.
  // for a header continued from the last word, this word's share of its crc-8 is formed here and the held
  // bytes' share is added in the loop, since a crc with a zero start value is linear.
  logic [31:0] fresh_header [2];
  logic        fresh_good [2];
  logic [2:0]  fresh_low [2];
  logic [10:0] fresh_left [2];
  logic [7:0]  continued_part [3];

  assign fresh_header[0] = in_data[39:8];
  assign fresh_header[1] = in_data[31:0];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      fresh_good[lane] = (header_check(fresh_header[lane][31:8]) == fresh_header[lane][7:0])
                         && header_length_good(fresh_header[lane][23:8]);
      fresh_low[lane]  = low_left(fresh_header[lane][23:8]);

      // body bytes left after the word
      fresh_left[lane] = 11'(fresh_header[lane][23:8]) + 11'd1 + 11'(lane);
    end
    continued_part[0] = header_check({8'h00, in_low_byte[0], in_low_byte[1]}) ^ in_low_byte[2];
    continued_part[1] = header_check({16'h0000, in_low_byte[0]}) ^ in_low_byte[1];
    continued_part[2] = in_low_byte[0];
  end

  // restart at the pointer
  logic        restart_sync;
  logic        restart_body;
  logic [1:0]  restart_index;
  logic [10:0] restart_left;
  logic [23:0] restart_held;
  logic [7:0]  restart_check;

  always_comb begin
    restart_sync  = 1'b1;
    restart_body  = 1'b0;
    restart_index = 2'(in_lane_high - pointer_here_lane + 3'd1);
    restart_left  = 11'd0;
    restart_held  = '0;
    restart_check = 8'h00;
    if ((pointer_here_lane <= 3'd1) && !in_last) begin
      restart_sync  = fresh_good[pointer_here_lane[0]];
      restart_body  = 1'b1;
      restart_index = 2'd0;
      restart_left  = fresh_left[pointer_here_lane[0]];
    end else begin
      case (pointer_here_lane)
        3'd2:    restart_held = in_data[23:0];
        3'd3:    restart_held = {in_data[15:0], 8'h00};
        3'd4:    restart_held = {in_data[7:0], 16'h0000};
        default: restart_held = {in_data[39:32], 16'h0000};
      endcase
      restart_check = header_check(restart_held);
    end
  end

`ifdef CYL_GRADE_6G25
  // length of a header continued at index 1, from the first two data bytes of the word, and the first byte's
  // share for index 2, whose high byte is held
  logic       opening_good;
  logic [2:0] opening_low;
  logic       opening_zero;
  logic [2:0] opening_byte_low;
  logic       word_opening_good;
  logic [2:0] word_opening_low;
  logic       word_opening_zero;
  logic [2:0] word_opening_byte_low;

  assign opening_good     = header_length_good({in_low_byte[0], in_low_byte[1]});
  assign opening_low      = low_left({in_low_byte[0], in_low_byte[1]});
  assign opening_zero     = in_low_byte[0] == 8'h00;
  assign opening_byte_low = low_left({8'h00, in_low_byte[0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_opening_good     <= 1'b0;
      word_opening_low      <= '0;
      word_opening_zero     <= 1'b0;
      word_opening_byte_low <= '0;
    end else begin
      word_opening_good     <= opening_good;
      word_opening_low      <= opening_low;
      word_opening_zero     <= opening_zero;
      word_opening_byte_low <= opening_byte_low;
    end
  end
`endif

  // stage 1, marked word
  logic        word_valid;
  logic [39:0] word_data;
  logic        word_first;
  logic        word_last;
  logic        word_skip;
  logic        word_pointer_bad;
  logic [4:0]  word_pointer_hit;
  logic        word_fresh_good [2];
  logic [2:0]  word_fresh_low [2];
  logic [10:0] word_fresh_left [2];
  logic [7:0]  word_continued_part [3];
  logic        word_restart_sync;
  logic        word_restart_body;
  logic [1:0]  word_restart_index;
  logic [10:0] word_restart_left;
  logic [23:0] word_restart_held;
  logic [7:0]  word_restart_check;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid         <= 1'b0;
      word_data          <= '0;
      word_first         <= 1'b0;
      word_last          <= 1'b0;
      word_skip          <= 1'b0;
      word_pointer_bad   <= 1'b0;
      word_pointer_hit   <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        word_fresh_good[lane] <= 1'b0;
        word_fresh_low[lane]  <= '0;
        word_fresh_left[lane] <= '0;
      end
      for (int index = 0; index < 3; index++) begin
        word_continued_part[index] <= '0;
      end
      word_restart_sync  <= 1'b0;
      word_restart_body  <= 1'b0;
      word_restart_index <= '0;
      word_restart_left  <= '0;
      word_restart_held  <= '0;
      word_restart_check <= '0;
    end else begin
      word_valid       <= in_valid;
      word_data        <= in_data;
      word_first       <= in_first;
      word_last        <= in_last;
      word_skip        <= in_skip;
      word_pointer_bad <= in_first && pointer_bad && !in_skip;
      for (int lane = 0; lane < 5; lane++) begin
        word_pointer_hit[lane] <= pointer_here && (pointer_here_lane == 3'(lane));
      end
      for (int lane = 0; lane < 2; lane++) begin
        word_fresh_good[lane] <= fresh_good[lane];
        word_fresh_low[lane]  <= fresh_low[lane];
        word_fresh_left[lane] <= fresh_left[lane];
      end
      for (int index = 0; index < 3; index++) begin
        word_continued_part[index] <= continued_part[index];
      end
      word_restart_sync  <= restart_sync;
      word_restart_body  <= restart_body;
      word_restart_index <= restart_index;
      word_restart_left  <= restart_left;
      word_restart_held  <= restart_held;
      word_restart_check <= restart_check;
    end
  end

  // stage 2, packet position loop
  logic        sync;
  logic        in_body;
  logic [1:0]  header_index;
  logic [10:0] body_left;
  logic [23:0] header_held;
  logic [7:0]  held_check;
  logic        first_open;
  logic        tree;

  logic [2:0] lane_low;
  logic [2:0] lane_high;
  logic [7:0] lane_byte [5];
  logic [7:0] position_check [3][5];

  assign lane_low  = word_first ? 3'd1 : 3'd0;
  assign lane_high = word_last ? 3'd0 : 3'd4;

  for (genvar lane = 0; lane < 5; lane++) begin : g_lane
    assign lane_byte[lane]         = word_data[39 - 8 * lane -: 8];
    assign position_check[0][lane] = header_check({lane_byte[lane], 16'h0000});
    assign position_check[1][lane] = header_check({8'h00, lane_byte[lane], 8'h00});
    assign position_check[2][lane] = header_check({16'h0000, lane_byte[lane]});
  end

`ifdef CYL_GRADE_6G25
  // header completion candidates, one per index, which the loop state only selects
  logic [11:0] continued_length;
  logic        continued_good;
  logic [2:0]  continued_low;
  logic [10:0] continued_left;
  logic [15:0] index_length [3];
  logic        index_length_good [3];
  logic [2:0]  index_low [3];
  logic [10:0] index_left [3];
  logic [7:0]  low_byte [3];

  assign low_byte[0] = word_first ? lane_byte[1] : lane_byte[0];
  assign low_byte[1] = word_first ? lane_byte[2] : lane_byte[1];
  assign low_byte[2] = word_first ? lane_byte[3] : lane_byte[2];

  always_comb begin
    index_length[0] = {low_byte[0], low_byte[1]};
    index_length[1] = {header_held[15:8], low_byte[0]};
    index_length[2] = header_held[15:0];
    index_length_good[0] = word_opening_good;
    index_low[0]         = word_opening_low;
    index_length_good[1] = (header_held[15:8] < 8'd4) || ((header_held[15:8] == 8'd4) && word_opening_zero);
    index_low[1]         = (header_held[15:8] != 8'd0) ? 3'd7 : word_opening_byte_low;
    index_length_good[2] = header_length_good(index_length[2]);
    index_low[2]         = low_left(index_length[2]);
    for (int index = 0; index < 3; index++) begin
      index_left[index] = 11'(index_length[index]) + 11'd4 + 11'(lane_low) - 11'(lane_high) - 11'(index);
    end
    case (header_index)
      2'd1: begin
        continued_length = index_length[0][11:0];
        continued_good   = (held_check == word_continued_part[0]) && index_length_good[0];
        continued_low    = index_low[0];
        continued_left   = index_left[0];
      end
      2'd2: begin
        continued_length = index_length[1][11:0];
        continued_good   = (held_check == word_continued_part[1]) && index_length_good[1];
        continued_low    = index_low[1];
        continued_left   = index_left[1];
      end
      default: begin
        continued_length = index_length[2][11:0];
        continued_good   = (held_check == word_continued_part[2]) && index_length_good[2];
        continued_low    = index_low[2];
        continued_left   = index_left[2];
      end
    endcase
  end
`else
  // header completion candidates
  logic [15:0] continued_length;
  logic [7:0]  continued_part_now;
  logic        continued_good;
  logic [2:0]  continued_low;
  logic [10:0] continued_left;

  always_comb begin
    case (header_index)
      2'd1:    continued_length = {word_first ? lane_byte[1] : lane_byte[0], word_first ? lane_byte[2] : lane_byte[1]};
      2'd2:    continued_length = {header_held[15:8], word_first ? lane_byte[1] : lane_byte[0]};
      default: continued_length = header_held[15:0];
    endcase
    case (header_index)
      2'd1:    continued_part_now = word_continued_part[0];
      2'd2:    continued_part_now = word_continued_part[1];
      default: continued_part_now = word_continued_part[2];
    endcase
    continued_good = (held_check == continued_part_now) && header_length_good(continued_length);
    continued_low  = low_left(continued_length);
    continued_left = 11'(continued_length) + 11'd5 + 11'(lane_low) - 11'(lane_high) - 11'(header_index);
  end

`endif

  // state after the pointer of word 0
  logic begin_sync;
  logic begin_open;
  logic restart;

  always_comb begin
    begin_sync = sync;
    begin_open = first_open;
    if (word_first) begin
      begin_open = !(word_skip || word_pointer_bad);
      if (word_skip || word_pointer_bad) begin
        begin_sync = 1'b0;
      end
    end
    restart = begin_open && (word_pointer_hit != 5'd0);
  end

`ifdef CYL_GRADE_6G25
  // a packet is at least six bytes long, so at most one header starts in a word: the loop state only finds its
  // lane, and the header's bytes and check are picked from candidates of the word
  logic        next_sync;
  logic        next_body;
  logic [1:0]  next_index;
  logic [23:0] next_held;
  logic [7:0]  next_check;
  logic        next_tree;
  logic [10:0] next_body_left;

  // header candidates per lane
  logic [7:0] start_check [5];
  logic [7:0] low_check [3];
  logic       first_lane_on;
  logic       second_lane_on;

  assign start_check[0] = word_last ? position_check[0][0]
                                    : position_check[0][0] ^ position_check[1][1] ^ position_check[2][2];
  assign start_check[1] = position_check[0][1] ^ position_check[1][2] ^ position_check[2][3];
  assign start_check[2] = position_check[0][2] ^ position_check[1][3] ^ position_check[2][4];
  assign start_check[3] = position_check[0][3] ^ position_check[1][4];
  assign start_check[4] = position_check[0][4];

  // a continued header's share of the check is the registered part without its check byte
  assign low_check[0]   = word_continued_part[0] ^ low_byte[2];
  assign low_check[1]   = word_continued_part[1] ^ low_byte[1];
  assign low_check[2]   = position_check[1][0];
  assign first_lane_on  = !(word_first && word_last);
  assign second_lane_on = !word_last;

  // lane of the next header
  logic        loop_active;
  logic [2:0]  entry_left;
  logic [3:0]  continued_check_lane;
  logic [3:0]  continued_head_lane;
  logic [4:0]  head_at;
  logic        head_any;
  logic        head_start;
  logic        head_second;
  logic        head_third;
  logic        head_complete;
  logic        head_lane;
  logic [7:0]  head_byte [3];
  logic [7:0]  head_check;
  logic        continued_here;
  logic        continued_checked;
  logic        continued_ends;
  logic        body_ends;

  always_comb begin
    loop_active          = begin_sync && !word_skip;
    entry_left           = (body_left > 11'd7) ? 3'd7 : body_left[2:0];
    continued_check_lane = 4'(lane_low) + 4'd3 - 4'(header_index);
    continued_head_lane  = continued_check_lane + 4'(continued_low) + 4'd1;
    continued_here       = loop_active && !in_body && (header_index != 2'd0);
    continued_checked    = continued_here && (continued_check_lane <= 4'(lane_high));
    continued_ends       = continued_checked && continued_good && (continued_head_lane <= 4'(lane_high) + 4'd1);
    body_ends            = loop_active && in_body && (entry_left != 3'd0)
                           && (4'(lane_low) + 4'(entry_left) <= 4'(lane_high) + 4'd1);

    for (int lane = 0; lane < 5; lane++) begin
      head_at[lane] = loop_active && (3'(lane) >= lane_low) && (3'(lane) <= lane_high)
                      && ((in_body && (entry_left != 3'd0) && (4'(lane_low) + 4'(entry_left) == 4'(lane)))
                          || (!in_body && (header_index == 2'd0) && (3'(lane) == lane_low))
                          || (continued_here && continued_good && (continued_head_lane == 4'(lane))));
    end
    head_any      = head_at != 5'd0;
    head_start    = head_any && !begin_open;
    head_second   = head_start && (head_at[1] || head_at[2] || head_at[3] || (head_at[0] && !word_last));
    head_third    = head_start && (head_at[1] || head_at[2] || (head_at[0] && !word_last));
    head_complete = head_start && !word_last && (head_at[0] || head_at[1]);
    head_lane     = !head_at[0];

    head_byte[0] = '0;
    head_byte[1] = '0;
    head_byte[2] = '0;
    head_check   = '0;
    for (int lane = 0; lane < 5; lane++) begin
      if (head_at[lane]) begin
        head_byte[0] = head_byte[0] | lane_byte[lane];
        head_check   = head_check | start_check[lane];
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (head_at[lane]) begin
        head_byte[1] = head_byte[1] | lane_byte[lane + 1];
      end
    end
    for (int lane = 0; lane < 3; lane++) begin
      if (head_at[lane]) begin
        head_byte[2] = head_byte[2] | lane_byte[lane + 2];
      end
    end
  end

  // state after the word
  always_comb begin
    next_sync = begin_sync;
    if ((continued_checked && !continued_good) || (head_any && begin_open)
        || (head_complete && !word_fresh_good[head_lane])) begin
      next_sync = 1'b0;
    end

    if (head_any) begin
      next_body = head_complete && word_fresh_good[head_lane];
    end else if (continued_checked) begin
      next_body = continued_good && !continued_ends;
    end else if (body_ends) begin
      next_body = 1'b0;
    end else begin
      next_body = in_body;
    end

    if (head_any && begin_open) begin
      next_index = 2'd1;
    end else if (head_complete) begin
      next_index = 2'd0;
    end else if (head_any) begin
      next_index = head_at[2] ? 2'd3 : (head_at[3] ? 2'd2 : 2'd1);
    end else if (continued_checked || body_ends) begin
      next_index = 2'd0;
    end else if (continued_here) begin
      // only the single lane of the last word leaves a continued header incomplete
      next_index = header_index + 2'(!word_first);
    end else begin
      next_index = header_index;
    end

    next_held = header_held;
    if (head_start) begin
      next_held[23:16] = head_byte[0];
    end
    if (head_second) begin
      next_held[15:8] = head_byte[1];
    end else if (continued_here && (header_index == 2'd1) && first_lane_on) begin
      next_held[15:8] = low_byte[0];
    end
    if (head_third) begin
      next_held[7:0] = head_byte[2];
    end else if (continued_here && (header_index == 2'd1) && second_lane_on) begin
      next_held[7:0] = low_byte[1];
    end else if (continued_here && (header_index == 2'd2) && first_lane_on) begin
      next_held[7:0] = low_byte[0];
    end

    next_check = held_check;
    if (head_start) begin
      next_check = head_check;
    end else if (continued_here && (header_index == 2'd1) && second_lane_on) begin
      next_check = held_check ^ low_check[0];
    end else if (continued_here && (header_index == 2'd1) && first_lane_on) begin
      // only lane 0 of the last word
      next_check = held_check ^ low_check[2];
    end else if (continued_here && (header_index == 2'd2) && first_lane_on) begin
      next_check = held_check ^ low_check[1];
    end

    next_tree = tree ^ head_start;

    if (head_complete && word_fresh_good[head_lane]) begin
      next_body_left = word_fresh_left[head_lane];
    end else if (continued_checked && continued_good && !continued_ends) begin
      next_body_left = continued_left;
    end else begin
      next_body_left = body_left - 11'(lane_high) + 11'(lane_low) - 11'd1;
    end
  end
`else
  // own count through the lanes
  logic        next_sync;
  logic        next_body;
  logic [1:0]  next_index;
  logic [2:0]  next_left_low;
  logic [23:0] next_held;
  logic [7:0]  next_check;
  logic        next_tree;
  logic [10:0] next_body_left;
  logic        head_here;
  logic        head_lane;
  logic        started_here;
  logic        started_fresh;
  logic        started_lane;

  always_comb begin
    next_sync      = begin_sync;
    next_body      = in_body;
    next_index     = header_index;
    next_left_low  = (body_left > 11'd7) ? 3'd7 : body_left[2:0];
    next_held      = header_held;
    next_check     = held_check;
    next_tree      = tree;
    head_here      = 1'b0;
    head_lane      = 1'b0;
    started_here   = 1'b0;
    started_fresh  = 1'b0;
    started_lane   = 1'b0;

    for (int lane = 0; lane < 5; lane++) begin
      if (!word_skip && (3'(lane) >= lane_low) && (3'(lane) <= lane_high) && next_sync) begin
        if (!next_body) begin
          case (next_index)
            2'd0: begin
              if (begin_open) begin
                next_sync = 1'b0;
              end else begin
                next_held[23:16] = lane_byte[lane];
                next_check       = position_check[0][lane];
                next_tree        = !next_tree;
                head_here        = 1'b1;
                head_lane        = (lane != 0);
              end
            end
            2'd1: begin
              next_held[15:8] = lane_byte[lane];
              next_check      = next_check ^ position_check[1][lane];
            end
            2'd2: begin
              next_held[7:0] = lane_byte[lane];
              next_check     = next_check ^ position_check[2][lane];
            end
            default: begin
              if (head_here ? word_fresh_good[head_lane] : continued_good) begin
                started_here  = 1'b1;
                started_fresh = head_here;
                started_lane  = head_lane;
                next_body     = 1'b1;
                next_left_low = head_here ? word_fresh_low[head_lane] : continued_low;
              end else begin
                next_sync = 1'b0;
              end
            end
          endcase
          next_index = next_index + 2'd1;
        end else begin
          if (next_left_low == 3'd1) begin
            started_here = 1'b0;
            next_body    = 1'b0;
            next_index   = 2'd0;
          end
          next_left_low = next_left_low - 3'd1;
        end
      end
    end

    if (started_here) begin
      next_body_left = started_fresh ? word_fresh_left[started_lane] : continued_left;
    end else begin
      next_body_left = body_left - 11'(lane_high) + 11'(lane_low) - 11'd1;
    end
  end

`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync         <= 1'b0;
      in_body      <= 1'b0;
      header_index <= '0;
      body_left    <= '0;
      header_held  <= '0;
      held_check   <= '0;
      first_open   <= 1'b0;
      tree         <= 1'b0;
    end else if (word_valid) begin
      if (restart) begin
        sync         <= word_restart_sync;
        in_body      <= word_restart_body;
        header_index <= word_restart_index;
        body_left    <= word_restart_left;
        header_held  <= word_restart_held;
        held_check   <= word_restart_check;
        first_open   <= 1'b0;
        tree         <= !tree;
      end else begin
        sync         <= next_sync;
        in_body      <= next_body;
        header_index <= next_index;
        body_left    <= next_body_left;
        header_held  <= next_held;
        held_check   <= next_check;
        first_open   <= begin_open;
        tree         <= next_tree;
      end
    end
  end

  // pointer of word 0 against the first header of the own count, outside the loop
  logic [7:0]  word_pointer;
  logic [11:0] count_head;
  logic        count_mismatch;

  assign word_pointer = word_data[39:32];

  always_comb begin
    if (in_body) begin
      count_head = 12'(body_left) + 12'd1;
    end else if (header_index != 2'd0) begin
      count_head = 12'(continued_length) + 12'd7 - 12'(header_index);
    end else begin
      count_head = 12'd1;
    end

    // a pointer inside the rest of a header from the last codeword is a mismatch whatever the header's check.
    // a header that fails is no mismatch: the header error stands and the loop restarts at the pointer.
    if (!in_body && (header_index != 2'd0) && (word_pointer <= 8'(3'd4 - 3'(header_index)))) begin
      count_mismatch = 1'b1;
    end else if (!in_body && (header_index != 2'd0) && !continued_good) begin
      count_mismatch = 1'b0;
    end else if (word_pointer == 8'd255) begin
      count_mismatch = count_head <= 12'd245;
    end else begin
      count_mismatch = count_head != 12'(word_pointer);
    end
  end

  // starting state for the lane scan
  logic        scan_valid;
  logic [39:0] scan_data;
  logic        scan_first;
  logic        scan_last;
  logic        scan_skip;
  logic [4:0]  scan_pointer_hit;
  logic        scan_pointer_bad;
  logic        scan_mismatch;
  logic        scan_sync;
  logic        scan_body;
  logic [1:0]  scan_index;
  logic [2:0]  scan_left_low;
  logic        scan_open;
  logic        scan_tree;
  logic        scan_continued_good;
  logic [2:0]  scan_continued_low;
  logic [7:0]  scan_continued_head;
  logic [10:0] scan_continued_length;
  logic        scan_fresh_good [2];
  logic [2:0]  scan_fresh_low [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_valid       <= 1'b0;
      scan_data        <= '0;
      scan_first       <= 1'b0;
      scan_last        <= 1'b0;
      scan_skip        <= 1'b0;
      scan_pointer_hit <= '0;
      scan_pointer_bad <= 1'b0;
      scan_mismatch    <= 1'b0;
      scan_sync        <= 1'b0;
      scan_body        <= 1'b0;
      scan_index       <= '0;
      scan_left_low    <= '0;
      scan_open        <= 1'b0;
      scan_tree        <= 1'b0;
      scan_continued_good   <= 1'b0;
      scan_continued_low    <= '0;
      scan_continued_head   <= '0;
      scan_continued_length <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        scan_fresh_good[lane] <= 1'b0;
        scan_fresh_low[lane]  <= '0;
      end
    end else begin
      scan_valid       <= word_valid;
      scan_data        <= word_data;
      scan_first       <= word_first;
      scan_last        <= word_last;
      scan_skip        <= word_skip;
      scan_pointer_hit <= word_pointer_hit;
      scan_pointer_bad <= word_pointer_bad;
      scan_mismatch    <= word_first && sync && count_mismatch;
      scan_sync        <= sync;
      scan_body        <= in_body;
      scan_index       <= header_index;
      scan_left_low    <= (body_left > 11'd7) ? 3'd7 : body_left[2:0];
      scan_open        <= first_open;
      scan_tree        <= tree;
      scan_continued_good   <= continued_good;
      scan_continued_low    <= continued_low;
      scan_continued_head   <= header_held[23:16];
      scan_continued_length <= 11'(continued_length);
      for (int lane = 0; lane < 2; lane++) begin
        scan_fresh_good[lane] <= word_fresh_good[lane];
        scan_fresh_low[lane]  <= word_fresh_low[lane];
      end
    end
  end

  // stage 3, lane scan
  logic [2:0] scan_lane_low;
  logic [2:0] scan_lane_high;
  logic       lane_sync;
  logic       lane_body;
  logic [1:0] lane_index;
  logic [2:0] lane_left_low;
  logic       lane_open;
  logic       lane_tree;
  logic       lane_head_here;
  logic       lane_head_lane;
  logic       lane_started;

  logic       found_start;
  logic       found_fresh;
  logic       found_lane;
  logic       found_end;
  logic       found_end_late;
  logic       found_end_tree;
  logic       found_open;
  logic       found_open_tree;
  logic       found_abort;
  logic       found_header_error;
  logic       found_pointer_error;
  logic [4:0] found_payload;
  logic [4:0] found_member;
  logic [4:0] found_tree;

  assign scan_lane_low  = scan_first ? 3'd1 : 3'd0;
  assign scan_lane_high = scan_last ? 3'd0 : 3'd4;

  // after a mismatch at word 0 the scan drops every byte until the parser restarts at the pointer
  logic dropping;
  logic lane_dropping;

  always_comb begin
    lane_dropping       = dropping && !scan_first;
    lane_sync           = scan_sync && !lane_dropping;
    lane_body           = scan_body;
    lane_index          = scan_index;
    lane_left_low       = scan_left_low;
    lane_open           = scan_open;
    lane_tree           = scan_tree;
    lane_head_here      = 1'b0;
    lane_head_lane      = 1'b0;
    lane_started        = 1'b0;
    found_start         = 1'b0;
    found_fresh         = 1'b0;
    found_lane          = 1'b0;
    found_end           = 1'b0;
    found_end_late      = 1'b0;
    found_end_tree      = 1'b0;
    found_open          = 1'b0;
    found_open_tree     = 1'b0;
    found_abort         = 1'b0;
    found_header_error  = 1'b0;
    found_pointer_error = 1'b0;
    found_payload       = '0;
    found_member        = '0;
    found_tree          = '0;

    if (scan_valid && scan_first) begin
      if (scan_skip || scan_pointer_bad) begin
        found_abort         = lane_sync && lane_body;
        found_pointer_error = scan_pointer_bad;
        lane_sync           = 1'b0;
        lane_open           = 1'b0;
      end else if (scan_mismatch) begin
        // the open packet gets no byte of a codeword whose pointer disagrees with the own count
        found_abort         = lane_body;
        found_pointer_error = 1'b1;
        lane_sync           = 1'b0;
        lane_dropping       = 1'b1;
        lane_open           = 1'b1;
      end else begin
        lane_open = 1'b1;
      end
    end

    for (int lane = 0; lane < 5; lane++) begin
      if (scan_valid && !scan_skip && (3'(lane) >= scan_lane_low) && (3'(lane) <= scan_lane_high)) begin

        // start at the pointer, or meet it at the own header when in sync
        if (lane_open && scan_pointer_hit[lane]) begin
          if (!lane_sync) begin
            lane_sync     = 1'b1;
            lane_body     = 1'b0;
            lane_index    = 2'd0;
            lane_dropping = 1'b0;
          end
          lane_open = 1'b0;
        end

        if (lane_sync) begin
          found_member[lane] = 1'b1;
          if (!lane_body) begin
            case (lane_index)
              2'd0: begin
                lane_tree       = !lane_tree;
                found_open      = 1'b1;
                found_open_tree = lane_tree;
                lane_head_here  = 1'b1;
                lane_head_lane  = (lane != 0);
              end
              2'd3: begin
                if (lane_head_here ? scan_fresh_good[lane_head_lane] : scan_continued_good) begin
                  found_start   = 1'b1;
                  found_fresh   = lane_head_here;
                  found_lane    = lane_head_lane;
                  lane_started  = 1'b1;
                  lane_body     = 1'b1;
                  lane_left_low = lane_head_here ? scan_fresh_low[lane_head_lane] : scan_continued_low;
                end else begin
                  found_header_error = 1'b1;
                  lane_sync          = 1'b0;
                end
              end
              default: begin
              end
            endcase
            lane_index = lane_index + 2'd1;
          end else begin
            if (lane_left_low >= 3'd3) begin
              found_payload[lane] = 1'b1;
            end
            if (lane_left_low == 3'd1) begin
              found_end      = 1'b1;
              found_end_late = lane_started;
              found_end_tree = lane_tree;
              lane_started   = 1'b0;
              lane_body      = 1'b0;
              lane_index     = 2'd0;
            end
            lane_left_low = lane_left_low - 3'd1;
          end
          found_tree[lane] = lane_tree;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
    end else if (scan_valid) begin
      dropping <= lane_dropping;
    end
  end

  logic        role_start;
  logic [7:0]  role_head;
  logic [10:0] role_length;
  logic        role_end;
  logic        role_end_late;
  logic        role_end_tree;
  logic        role_open;
  logic        role_open_tree;
  logic        role_abort;
  logic [39:0] role_data;
  logic [4:0]  role_payload;
  logic [4:0]  role_member;
  logic [4:0]  role_tree;
  logic        header_error;
  logic        pointer_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      role_start     <= 1'b0;
      role_head      <= '0;
      role_length    <= '0;
      role_end       <= 1'b0;
      role_end_late  <= 1'b0;
      role_end_tree  <= 1'b0;
      role_open      <= 1'b0;
      role_open_tree <= 1'b0;
      role_abort     <= 1'b0;
      role_data      <= '0;
      role_payload   <= '0;
      role_member    <= '0;
      role_tree      <= '0;
      header_error   <= 1'b0;
      pointer_error  <= 1'b0;
    end else begin
      role_start     <= found_start;
      role_head      <= found_fresh ? scan_data[39 - 8 * found_lane -: 8] : scan_continued_head;
      role_length    <= found_fresh ? 11'(scan_data[31 - 8 * found_lane -: 16]) : scan_continued_length;
      role_end       <= found_end;
      role_end_late  <= found_end_late;
      role_end_tree  <= found_end_tree;
      role_open      <= found_open;
      role_open_tree <= found_open_tree;
      role_abort     <= found_abort;
      role_data      <= scan_data;
      role_payload   <= found_payload;
      role_member    <= found_member;
      role_tree      <= found_tree;
      header_error   <= found_header_error;
      pointer_error  <= found_pointer_error;
    end
  end

  // stage 4, crc contributions
  logic [15:0] contribution [2];
  logic [2:0]  byte_count [2];
  logic [4:0]  tree_mask [2];
  logic [2:0]  tree_last [2];
  logic [39:0] tree_bytes [2];
  logic [2:0]  payload_first;
  logic [2:0]  payload_count;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      tree_mask[t]  = role_member & (t[0] ? role_tree : ~role_tree);
      tree_bytes[t] = '0;
      tree_last[t]  = 3'd0;
      byte_count[t] = 3'd0;
      for (int lane = 0; lane < 5; lane++) begin
        if (tree_mask[t][lane]) begin
          tree_bytes[t][39 - 8 * lane -: 8] = role_data[39 - 8 * lane -: 8];
          tree_last[t]  = 3'(lane);
          byte_count[t] = byte_count[t] + 3'd1;
        end
      end

      // the bytes are moved to end in lane 4, since leading zero bytes leave a zero state unchanged
      contribution[t] = crc_bytes(16'h0000, tree_bytes[t] >> (8 * (4 - tree_last[t])), 5);
    end

    payload_first = 3'd0;
    payload_count = 3'd0;
    for (int lane = 4; lane >= 0; lane--) begin
      if (role_payload[lane]) begin
        payload_first = 3'(lane);
        payload_count = payload_count + 3'd1;
      end
    end
  end

  logic        tree_start [2];
  logic        tree_end [2];
  logic [15:0] tree_contribution [2];
  logic [2:0]  tree_count [2];
  logic        align_start;
  logic [7:0]  align_head;
  logic [10:0] align_length;
  logic        align_end_late;
  logic        align_abort;
  logic [39:0] align_data;
  logic [2:0]  align_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 2; t++) begin
        tree_start[t]        <= 1'b0;
        tree_end[t]          <= 1'b0;
        tree_contribution[t] <= '0;
        tree_count[t]        <= '0;
      end
      align_start    <= 1'b0;
      align_head     <= '0;
      align_length   <= '0;
      align_end_late <= 1'b0;
      align_abort    <= 1'b0;
      align_data     <= '0;
      align_count    <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        tree_start[t]        <= role_open && (role_open_tree == t[0]);
        tree_end[t]          <= role_end && (role_end_tree == t[0]);
        tree_contribution[t] <= contribution[t];
        tree_count[t]        <= byte_count[t];
      end
      align_start    <= role_start;
      align_head     <= role_head;
      align_length   <= role_length;
      align_end_late <= role_end_late;
      align_abort    <= role_abort;
      align_data     <= role_data << (8 * payload_first);
      align_count    <= payload_count;
    end
  end

  // stage 5, running crc per tree
  logic [15:0] tree_state [2];
  logic [15:0] tree_next [2];
  logic [15:0] tree_base [2];
  logic        ending;
  logic        ending_zero;

  always_comb begin
    ending      = 1'b0;
    ending_zero = 1'b0;
    for (int t = 0; t < 2; t++) begin
      tree_base[t] = tree_start[t] ? 16'hFFFF : tree_state[t];
      case (tree_count[t])
        3'd1:    tree_next[t] = crc_bytes(tree_base[t], 40'd0, 1);
        3'd2:    tree_next[t] = crc_bytes(tree_base[t], 40'd0, 2);
        3'd3:    tree_next[t] = crc_bytes(tree_base[t], 40'd0, 3);
        3'd4:    tree_next[t] = crc_bytes(tree_base[t], 40'd0, 4);
        3'd5:    tree_next[t] = crc_bytes(tree_base[t], 40'd0, 5);
        default: tree_next[t] = tree_base[t];
      endcase
      tree_next[t] = tree_next[t] ^ tree_contribution[t];
      if (tree_end[t]) begin
        ending      = 1'b1;
        ending_zero = (tree_next[t] == 16'h0000);
      end
    end
  end

  // an end is delayed a cycle when its packet started in the same word, so that it never meets its own start
  logic late_end;
  logic late_crc_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 2; t++) begin
        tree_state[t] <= '0;
      end
      late_end    <= 1'b0;
      late_crc_ok <= 1'b0;
      pk_start    <= 1'b0;
      pk_vc       <= '0;
      pk_type     <= '0;
      pk_len      <= '0;
      pk_data     <= '0;
      pk_count    <= '0;
      pk_end      <= 1'b0;
      pk_crc_ok   <= 1'b0;
      pk_abort    <= 1'b0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        tree_state[t] <= tree_next[t];
      end
      late_end    <= ending && align_end_late;
      late_crc_ok <= ending_zero;
      pk_start    <= align_start;
      if (align_start) begin
        pk_vc   <= align_head[7:4];
        pk_type <= align_head[3:0];
        pk_len  <= align_length;
      end
      pk_data   <= align_data;
      pk_count  <= align_count;
      pk_abort  <= align_abort;
      if (ending && !align_end_late) begin
        pk_end    <= 1'b1;
        pk_crc_ok <= ending_zero;
      end else begin
        pk_end    <= late_end;
        pk_crc_ok <= late_crc_ok;
      end
    end
  end

  // counters
  logic [3:0]  count_event;
  logic [15:0] counter [4];

  assign count_event = {pointer_error, pk_end && !pk_crc_ok, header_error, pk_end && pk_crc_ok};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_pkt_err <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        counter[k] <= '0;
      end
    end else begin
      ev_pkt_err <= |count_event[3:1];
      for (int k = 0; k < 4; k++) begin
        // an event in the clearing cycle is kept, so that no event is lost to a snapshot
        if (cnt_clear) begin
          counter[k] <= {15'd0, count_event[k]};
        end else if (count_event[k] && (counter[k] != 16'hFFFF)) begin
          counter[k] <= counter[k] + 16'd1;
        end
      end
    end
  end

  assign cnt_packets = counter[0];
  assign cnt_hdr_err = counter[1];
  assign cnt_crc_err = counter[2];
  assign cnt_ptr_err = counter[3];

endmodule
