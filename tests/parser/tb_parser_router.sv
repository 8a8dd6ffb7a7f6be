module tb_parser_router #(
  parameter int NUM_VC = 2
);

  localparam int DRAIN = 40;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // stimulus
  logic                in_valid;
  logic [39:0]         in_data;
  logic                in_first;
  logic                in_last;
  logic                in_resync;
  logic                in_uncorr;
  logic                cfg_update;
  logic [NUM_VC-1:0]   cfg_ctx_en;
  logic [4*NUM_VC-1:0] cfg_ctx_vc;
  logic [NUM_VC-1:0]   cfg_ctx_stream;
  logic [1:0]          cfg_stream_en;
  logic [11:0]         cfg_h_active [2];
  logic [11:0]         cfg_v_active [2];
  logic                cnt_clear;

  // parser to router
  logic        pk_start;
  logic [3:0]  pk_vc;
  logic [3:0]  pk_type;
  logic [10:0] pk_len;
  logic [39:0] pk_data;
  logic [2:0]  pk_count;
  logic        pk_end;
  logic        pk_crc_ok;
  logic        pk_abort;
  logic        ev_pkt_err;
  logic [15:0] cnt_packets;
  logic [15:0] cnt_hdr_err;
  logic [15:0] cnt_crc_err;
  logic [15:0] cnt_ptr_err;

  // router to the packers
  logic [1:0]           rt_pix_count [2];
  logic [47:0]          rt_pix_data [2];
  logic                 rt_skip [2];
  logic [20:0]          rt_skip_count [2];
  logic                 rt_frame_start [2];
  logic                 ev_route_err;
  logic [16*NUM_VC-1:0] cnt_vc_packets;
  logic [15:0]          cnt_unmapped;
  logic [15:0]          cnt_pos_err;

  cyl_pkt_parser u_pkt_parser (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_resync   (in_resync),
    .in_uncorr   (in_uncorr),
    .pk_start    (pk_start),
    .pk_vc       (pk_vc),
    .pk_type     (pk_type),
    .pk_len      (pk_len),
    .pk_data     (pk_data),
    .pk_count    (pk_count),
    .pk_end      (pk_end),
    .pk_crc_ok   (pk_crc_ok),
    .pk_abort    (pk_abort),
    .ev_pkt_err  (ev_pkt_err),
    .cnt_clear   (cnt_clear),
    .cnt_packets (cnt_packets),
    .cnt_hdr_err (cnt_hdr_err),
    .cnt_crc_err (cnt_crc_err),
    .cnt_ptr_err (cnt_ptr_err)
  );

  cyl_vc_router #(
    .NUM_VC (NUM_VC)
  ) u_vc_router (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_update      (cfg_update),
    .cfg_ctx_en      (cfg_ctx_en),
    .cfg_ctx_vc      (cfg_ctx_vc),
    .cfg_ctx_stream  (cfg_ctx_stream),
    .cfg_stream_en   (cfg_stream_en),
    .cfg_h_active0   (cfg_h_active[0]),
    .cfg_v_active0   (cfg_v_active[0]),
    .cfg_h_active1   (cfg_h_active[1]),
    .cfg_v_active1   (cfg_v_active[1]),
    .pk_start        (pk_start),
    .pk_vc           (pk_vc),
    .pk_type         (pk_type),
    .pk_len          (pk_len),
    .pk_data         (pk_data),
    .pk_count        (pk_count),
    .pk_end          (pk_end),
    .pk_crc_ok       (pk_crc_ok),
    .pk_abort        (pk_abort),
    .rt0_pix_count   (rt_pix_count[0]),
    .rt0_pix_data    (rt_pix_data[0]),
    .rt0_skip        (rt_skip[0]),
    .rt0_skip_count  (rt_skip_count[0]),
    .rt0_frame_start (rt_frame_start[0]),
    .rt1_pix_count   (rt_pix_count[1]),
    .rt1_pix_data    (rt_pix_data[1]),
    .rt1_skip        (rt_skip[1]),
    .rt1_skip_count  (rt_skip_count[1]),
    .rt1_frame_start (rt_frame_start[1]),
    .ev_route_err    (ev_route_err),
    .cnt_clear       (cnt_clear),
    .cnt_vc_packets  (cnt_vc_packets),
    .cnt_unmapped    (cnt_unmapped),
    .cnt_pos_err     (cnt_pos_err)
  );

  // expected tokens
  typedef struct packed {
    logic [7:0]  kind;
    logic [63:0] value;
  } token_t;

  string       case_folder;
  token_t      expect_parser [$];
  token_t      expect_stream0 [$];
  token_t      expect_stream1 [$];
  int          errors;
  int          checked [3];
  int          checkpoints;

  task automatic load_tokens(input int index, input string name);
    int    file;
    int    fields;
    string kind;
    longint first;
    longint second;
    longint third;
    file = $fopen({case_folder, "/", name}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/%s", case_folder, name);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%s %h", kind, first);
      if (fields != 2) begin
        break;
      end
      if (kind == "S") begin
        fields = $fscanf(file, "%h %h", second, third);
        first = (first << 20) | (second << 16) | third;
      end
      case (index)
        0:       expect_parser.push_back({kind[0], first});
        1:       expect_stream0.push_back({kind[0], first});
        default: expect_stream1.push_back({kind[0], first});
      endcase
    end
    $fclose(file);
  endtask

  function automatic string output_name(input int index);
    case (index)
      0:       return "parser";
      1:       return "stream 0";
      default: return "stream 1";
    endcase
  endfunction

  // the queues are read by index and never popped, because popping one of them emptied all three in the simulator
  function automatic int pending(input int index);
    if (index == 0) begin
      return expect_parser.size() - checked[0];
    end else if (index == 1) begin
      return expect_stream0.size() - checked[1];
    end
    return expect_stream1.size() - checked[2];
  endfunction

  bit trace;

  task automatic take(input int index, input byte kind, input longint value);
    token_t expected;
    if (trace) begin
      $display("%0t %s %c %h", $time, output_name(index), kind, value);
    end
    if (pending(index) == 0) begin
      errors++;
      $display("%0t %s: unexpected %c %h after %0d tokens", $time, output_name(index), kind, value, checked[index]);
    end else begin
      if (index == 0) begin
        expected = expect_parser[checked[0]];
      end else if (index == 1) begin
        expected = expect_stream0[checked[1]];
      end else begin
        expected = expect_stream1[checked[2]];
      end
      if ((expected.kind != kind) || (expected.value != value)) begin
        errors++;
        $display("%0t %s token %0d: got %c %h, expected %c %h", $time, output_name(index), checked[index],
                 kind, value, expected.kind, expected.value);
      end
    end
    checked[index]++;
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // monitors, where an end or abort that comes with a start belongs to the packet before it
  int pulses_packet_error;
  int pulses_route_error;

  always @(posedge clk) begin
    if (rst_n) begin
      if (pk_end && pk_abort) begin
        errors++;
        $display("%0t parser: end and abort together", $time);
      end
      if (pk_start && pk_end) begin
        take(0, "E", longint'(pk_crc_ok));
      end
      if (pk_start && pk_abort) begin
        take(0, "A", 0);
      end
      if (pk_start) begin
        take(0, "S", (longint'(pk_vc) << 20) | (longint'(pk_type) << 16) | longint'(pk_len));
      end
      for (int lane = 0; lane < 5; lane++) begin
        if (lane < int'(pk_count)) begin
          take(0, "D", longint'(pk_data[39 - 8 * lane -: 8]));
        end
      end
      if (!pk_start && pk_end) begin
        take(0, "E", longint'(pk_crc_ok));
      end
      if (!pk_start && pk_abort) begin
        if (pk_count != 3'd0) begin
          errors++;
          $display("%0t parser: payload bytes with an abort", $time);
        end
        take(0, "A", 0);
      end
      for (int stream = 0; stream < 2; stream++) begin
        if (rt_skip[stream] && (rt_pix_count[stream] != 2'd0)) begin
          errors++;
          $display("%0t stream %0d: skip and pixels together", $time, stream);
        end
        if (rt_frame_start[stream]) begin
          take(1 + stream, "F", 0);
        end
        if (rt_skip[stream]) begin
          take(1 + stream, "K", longint'(rt_skip_count[stream]));
        end
        for (int pixel = 0; pixel < 2; pixel++) begin
          if (pixel < int'(rt_pix_count[stream])) begin
            take(1 + stream, "P", longint'(rt_pix_data[stream][47 - 24 * pixel -: 24]));
          end
        end
      end
      if (trace && (u_pkt_parser.header_error || u_pkt_parser.pointer_error)) begin
        $display("%0t parser: header error %0d, pointer error %0d", $time, u_pkt_parser.header_error,
                 u_pkt_parser.pointer_error);
      end
      pulses_packet_error += int'(ev_pkt_err);
      pulses_route_error += int'(ev_route_err);
    end
  end

  // counters at a checkpoint, where error events may merge, so their count is checked as a range
  int last_packet_errors;
  int last_route_errors;

  task automatic check_counters(input longint expected [10]);
    longint actual [10];
    int     packet_errors;
    int     route_errors;
    actual[0] = longint'(cnt_packets);
    actual[1] = longint'(cnt_hdr_err);
    actual[2] = longint'(cnt_crc_err);
    actual[3] = longint'(cnt_ptr_err);
    actual[4] = longint'(cnt_unmapped);
    actual[5] = longint'(cnt_pos_err);
    for (int i = 0; i < NUM_VC; i++) begin
      actual[6 + i] = longint'(cnt_vc_packets[16 * i +: 16]);
    end
    for (int k = 0; k < 6 + NUM_VC; k++) begin
      if (actual[k] != expected[k]) begin
        errors++;
        $display("%0t checkpoint %0d: counter %0d is %0d, expected %0d", $time, checkpoints, k, actual[k], expected[k]);
      end
    end
    packet_errors = int'(expected[1] + expected[2] + expected[3]) - last_packet_errors;
    route_errors  = int'(expected[4] + expected[5]) - last_route_errors;
    if ((pulses_packet_error > packet_errors) || ((packet_errors > 0) != (pulses_packet_error > 0))) begin
      errors++;
      $display("%0t checkpoint %0d: %0d packet error events for %0d errors", $time, checkpoints,
               pulses_packet_error, packet_errors);
    end
    if ((pulses_route_error > route_errors) || ((route_errors > 0) != (pulses_route_error > 0))) begin
      errors++;
      $display("%0t checkpoint %0d: %0d route error events for %0d errors", $time, checkpoints,
               pulses_route_error, route_errors);
    end
    last_packet_errors  = int'(expected[1] + expected[2] + expected[3]);
    last_route_errors   = int'(expected[4] + expected[5]);
    pulses_packet_error = 0;
    pulses_route_error  = 0;
    checkpoints++;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid   = 1'b0;
      cfg_update = 1'b0;
      cnt_clear  = 1'b0;
    end
  endtask

  initial begin
    int     file;
    int     fields;
    string  kind;
    longint flags;
    longint value;
    longint counters [10];
    longint words [8];

    trace = $test$plusargs("trace");
    if (!$value$plusargs("case=%s", case_folder)) begin
      $fatal(1, "no +case=folder");
    end
    load_tokens(0, "parser.txt");
    load_tokens(1, "stream0.txt");
    load_tokens(2, "stream1.txt");

    rst_n          = 1'b0;
    in_valid       = 1'b0;
    in_data        = '0;
    in_first       = 1'b0;
    in_last        = 1'b0;
    in_resync      = 1'b0;
    in_uncorr      = 1'b0;
    cfg_update     = 1'b0;
    cfg_ctx_en     = '0;
    cfg_ctx_vc     = '0;
    cfg_ctx_stream = '0;
    cfg_stream_en  = '0;
    cfg_h_active   = '{12'd1920, 12'd1920};
    cfg_v_active   = '{12'd720, 12'd720};
    cnt_clear      = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    file = $fopen({case_folder, "/stimulus.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/stimulus.txt", case_folder);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%s", kind);
      if (fields != 1) begin
        break;
      end
      if (kind == "W") begin
        fields = $fscanf(file, "%h %h", flags, value);
        @(negedge clk);
        in_valid   = 1'b1;
        in_data    = value[39:0];
        in_first   = flags[3];
        in_last    = flags[2];
        in_resync  = flags[1];
        in_uncorr  = flags[0];
        cfg_update = 1'b0;
        cnt_clear  = 1'b0;
      end else if (kind == "I") begin
        fields = $fscanf(file, "%h", value);
        idle(int'(value));
      end else if (kind == "C") begin
        for (int k = 0; k < 8; k++) begin
          fields = $fscanf(file, "%h", words[k]);
        end
        @(negedge clk);
        in_valid        = 1'b0;
        cfg_ctx_en      = words[0][NUM_VC-1:0];
        cfg_ctx_vc      = words[1][4*NUM_VC-1:0];
        cfg_ctx_stream  = words[2][NUM_VC-1:0];
        cfg_stream_en   = words[3][1:0];
        cfg_h_active[0] = words[4][11:0];
        cfg_v_active[0] = words[5][11:0];
        cfg_h_active[1] = words[6][11:0];
        cfg_v_active[1] = words[7][11:0];
        cfg_update      = 1'b1;
      end else if (kind == "K") begin
        @(negedge clk);
        in_valid  = 1'b0;
        cnt_clear = 1'b1;
        last_packet_errors = 0;
        last_route_errors  = 0;
      end else if (kind == "X") begin
        for (int k = 0; k < 6 + NUM_VC; k++) begin
          fields = $fscanf(file, "%h", counters[k]);
        end
        idle(DRAIN);
        check_counters(counters);
      end
    end
    $fclose(file);
    idle(DRAIN);

    for (int index = 0; index < 3; index++) begin
      if (pending(index) != 0) begin
        errors++;
        $display("%s: %0d expected tokens never came", output_name(index), pending(index));
      end
    end
    $display("%s: %0d parser tokens, %0d and %0d stream tokens, %0d checkpoints, %0d errors", case_folder,
             checked[0], checked[1], checked[2], checkpoints, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL %s", case_folder);
    end
    $display("PASS %s", case_folder);
    $finish;
  end

endmodule
