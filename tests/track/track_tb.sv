module track_tb;

  // 93.6 MHz, the pixel clock on the reset nominal word
  localparam int HALF_PERIOD_PS = 5342;
  localparam int LINE           = 2080;
  localparam int LATENCY        = 4;
  localparam int MIDPOINT       = 256;
  localparam int SHOWN          = 10;
  localparam int RANDOM_LINES   = 300;

  typedef struct packed {
    logic        enable;
    logic [3:0]  kp_shift;
    logic [3:0]  ki_shift;
    logic [23:0] nominal;
    logic [23:0] ffw_min;
    logic [23:0] ffw_max;
  } track_config_t;

  localparam track_config_t CONFIG_RESET = '{enable: 1'b0, kp_shift: 4'd11, ki_shift: 4'd12, nominal: 24'd15099494,
                                             ffw_min: 24'd15034063, ffw_max: 24'd15164925};
  localparam track_config_t CONFIG_A     = '{enable: 1'b1, kp_shift: 4'd11, ki_shift: 4'd12, nominal: 24'd15099494,
                                             ffw_min: 24'd15039494, ffw_max: 24'd15159494};
  localparam track_config_t CONFIG_B     = '{enable: 1'b1, kp_shift: 4'd8, ki_shift: 4'd14, nominal: 24'd15120000,
                                             ffw_min: 24'd15060000, ffw_max: 24'd15180000};

  // lead-in of case 6b, which brings integ to -10,461,184 under alternating configurations
  localparam int  LEAD_LINES = 15;
  localparam bit  LEAD_USE_B [LEAD_LINES] = '{1, 1, 1, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 0, 0};
  localparam int  LEAD_ERROR [LEAD_LINES] = '{-100, -100, -100, -20, -10, -10, -50, -40, -30, -60, -60, -50, -40, -7,
                                              -7};
  localparam longint KEY_INTEG = -64'sd10461184;
  localparam int     KEY_ERROR = 4;
  localparam int     KEY_WORD  = 15066886;

  // clock, reset and the pixel-side configuration as the destination holds it
  logic          clk       = 1'b0;
  logic          rst_n     = 1'b0;
  track_config_t applied   = CONFIG_RESET;
  logic [9:0]    occupancy = 10'(MIDPOINT);
  logic          aligned   = 1'b1;
  int            cycle;
  logic          strobe;
  logic [23:0]   pll_ffw;
  logic          pll_ffw_upd;

  always #(HALF_PERIOD_PS) clk = ~clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // first active pixel of each line
  assign strobe = (cycle > 0) && ((cycle % LINE) == 0);

  cyl_clk_track u_track (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_enable   (applied.enable),
    .cfg_master   (1'b0),
    .cfg_kp_shift (applied.kp_shift),
    .cfg_ki_shift (applied.ki_shift),
    .cfg_nominal  (applied.nominal),
    .cfg_ffw_min  (applied.ffw_min),
    .cfg_ffw_max  (applied.ffw_max),
    .stream_en    (2'b01),
    .occupancy0   (occupancy),
    .occupancy1   (10'd0),
    .aligned0     (aligned),
    .aligned1     (1'b0),
    .line_strobe0 (strobe),
    .line_strobe1 (1'b0),
    .pll_ffw      (pll_ffw),
    .pll_ffw_upd  (pll_ffw_upd)
  );

  // results of the case in progress
  string case_name = "";
  int    case_errors;
  string case_first;
  int    samples;
  int    compared;
  int    nominal_updates;
  int    saturated_high;
  int    saturated_low;
  int    failed_cases = 0;

  function automatic void fail(input string message);
    case_errors++;
    if (case_errors == 1) begin
      case_first = $sformatf("cycle %0d: %s", cycle, message);
    end
    if (case_errors <= SHOWN) begin
      $display("ERROR %s cycle %0d: %s", case_name, cycle, message);
    end
  endfunction

  // the specification's equations, from the fields in force in the cycle of the sample
  typedef struct {
    int          sample_cycle;
    int          due;
    logic [23:0] ffw;
  } expect_t;

  expect_t       queue[$];
  longint        integ;
  longint        integ_before;
  logic [23:0]   last_word;
  logic          upd_before;
  logic [23:0]   ffw_before;
  track_config_t applied_before;
  int            arrival;

  function automatic logic [23:0] sample_word(input longint error, input track_config_t fields);
    longint candidate;
    longint raw;
    candidate = integ + (error <<< fields.ki_shift);
    raw       = longint'(fields.nominal) + (error <<< fields.kp_shift) + (candidate >>> 8);
    if (raw > longint'(fields.ffw_max)) begin
      saturated_high++;
      return fields.ffw_max;
    end
    if (raw < longint'(fields.ffw_min)) begin
      saturated_low++;
      return fields.ffw_min;
    end
    integ = longint'(int'(candidate));
    return 24'(raw);
  endfunction

  always @(negedge clk) begin
    expect_t item;
    if (!rst_n) begin
      if ((pll_ffw !== CONFIG_RESET.nominal) || (pll_ffw_upd !== 1'b0)) begin
        fail($sformatf("in reset pll_ffw %0d and pll_ffw_upd %b", pll_ffw, pll_ffw_upd));
      end
      queue.delete();
      integ          = 0;
      upd_before     = 1'b0;
      ffw_before     = pll_ffw;
      applied_before = applied;
      arrival        = 0;
    end else begin
      // interface rules on the word
      if (pll_ffw_upd && upd_before) begin
        fail($sformatf("pll_ffw_upd high in two consecutive cycles, pll_ffw %0d then %0d", ffw_before, pll_ffw));
      end
      if ((pll_ffw != ffw_before) && !pll_ffw_upd) begin
        fail($sformatf("pll_ffw changed from %0d to %0d without pll_ffw_upd", ffw_before, pll_ffw));
      end

      // every update belongs to a sample or to the nominal word of a disabled loop
      if (pll_ffw_upd) begin
        if ((queue.size() > 0) && (queue[0].due == cycle)) begin
          item = queue.pop_front();
          compared++;
          if (pll_ffw != item.ffw) begin
            fail($sformatf("the sample of cycle %0d gave pll_ffw %0d, expected %0d", item.sample_cycle, pll_ffw,
                           item.ffw));
          end
        end else if (!applied_before.enable) begin
          nominal_updates++;
          if (pll_ffw != applied_before.nominal) begin
            fail($sformatf("update to %0d while disabled, expected the nominal %0d", pll_ffw,
                           applied_before.nominal));
          end
        end else begin
          fail($sformatf("update to %0d without a sample", pll_ffw));
        end
      end
      if ((queue.size() > 0) && (queue[0].due <= cycle)) begin
        item = queue.pop_front();
        fail($sformatf("no update %0d cycles after the sample of cycle %0d", LATENCY, item.sample_cycle));
      end

      // disabled: the nominal word within four cycles of its arrival
      if (!applied.enable) begin
        if (applied_before.enable || (applied.nominal != applied_before.nominal)) begin
          arrival = cycle;
        end
        if ((cycle >= arrival + LATENCY) && (pll_ffw != applied.nominal)) begin
          fail($sformatf("pll_ffw %0d %0d cycles after the disabled configuration of cycle %0d, expected the nominal %0d",
                         pll_ffw, cycle - arrival, arrival, applied.nominal));
        end
        queue.delete();
        integ = 0;
      end

      // a new sample
      if (applied.enable && aligned && strobe) begin
        integ_before      = integ;
        item.sample_cycle = cycle;
        item.due          = cycle + LATENCY;
        item.ffw          = sample_word(longint'(occupancy) - MIDPOINT, applied);
        last_word         = item.ffw;
        queue.push_back(item);
        samples++;
      end

      upd_before     = pll_ffw_upd;
      ffw_before     = pll_ffw;
      applied_before = applied;
    end
  end

  // stimulus steps: the value assigned after at_cycle is in force from that cycle
  // the step waits 1 ps after the edge, so that the flip-flops on that edge still take the old value
  task automatic at_cycle(input int target);
    @(negedge clk);
    while (cycle < target - 1) begin
      @(negedge clk);
    end
    if (cycle != target - 1) begin
      fail($sformatf("stimulus for cycle %0d came late", target));
    end
    @(posedge clk);
    #1;
  endtask

  task automatic reset_with(input track_config_t fields);
    @(posedge clk);
    #1;
    rst_n     = 1'b0;
    applied   = fields;
    occupancy = 10'(MIDPOINT);
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic begin_case(input string name);
    case_name       = name;
    case_errors     = 0;
    case_first      = "";
    samples         = 0;
    compared        = 0;
    nominal_updates = 0;
    saturated_high  = 0;
    saturated_low   = 0;
  endtask

  task automatic end_case(input bit complete, input string incomplete);
    if (case_errors > 0) begin
      $display("CASE %s FAIL: %s (%0d errors)", case_name, case_first, case_errors);
      failed_cases++;
    end else if (!complete) begin
      $display("CASE %s FAIL: %s", case_name, incomplete);
      failed_cases++;
    end else begin
      $display("CASE %s PASS", case_name);
    end
  endtask

  // occupancy of the sample of a line, set half a line before it
  task automatic set_error(input int line, input int error);
    at_cycle(line * LINE - LINE / 2);
    occupancy = 10'(MIDPOINT + error);
  endtask

  // 6a: tracking turned off around a sample's result
  task automatic case_6a();
    int            line;
    int            result_cycle;
    bit            exact_done;
    logic [23:0]   sample_result;
    track_config_t enabled;
    track_config_t disabled;
    begin_case("6a");
    reset_with(CONFIG_RESET);
    line       = 1;
    exact_done = 1'b0;

    // k is the arrival of the disabling apply in cycles after the result of the sample
    enabled        = CONFIG_RESET;
    enabled.enable = 1'b1;
    for (int k = -LATENCY; k <= 3; k++) begin
      for (int i = 0; i < 3; i++) begin
        set_error(line, 12 - 7 * i);
        if (i == 0) begin
          at_cycle(line * LINE - LINE / 4);
          applied = enabled;
        end
        line++;
      end

      set_error(line, 20 + k);
      disabled = CONFIG_RESET;
      if (k != 0) begin
        disabled.nominal = CONFIG_RESET.nominal + 24'(1000 * (k + 10));
      end
      result_cycle = line * LINE + LATENCY;
      at_cycle(result_cycle + k);
      applied = disabled;

      // the result, a cycle without update, then the nominal word
      if (k == 0) begin
        @(negedge clk);
        sample_result = pll_ffw;
        if (!pll_ffw_upd || (pll_ffw != last_word) || (pll_ffw == disabled.nominal)) begin
          fail($sformatf("cycle of the result: pll_ffw %0d, pll_ffw_upd %b, expected the sample's word %0d",
                         pll_ffw, pll_ffw_upd, last_word));
        end
        @(negedge clk);
        if (pll_ffw_upd || (pll_ffw != sample_result)) begin
          fail($sformatf("cycle after the result: pll_ffw %0d, pll_ffw_upd %b, expected %0d without update",
                         pll_ffw, pll_ffw_upd, sample_result));
        end
        @(negedge clk);
        if (!pll_ffw_upd || (pll_ffw != disabled.nominal)) begin
          fail($sformatf("second cycle after the result: pll_ffw %0d, pll_ffw_upd %b, expected the nominal %0d",
                         pll_ffw, pll_ffw_upd, disabled.nominal));
        end
        exact_done = 1'b1;
      end
      line++;
    end
    at_cycle(line * LINE);
    end_case(exact_done && (compared >= 3 * (2 * LATENCY) + LATENCY) && (nominal_updates >= 2 * LATENCY),
             $sformatf("incomplete, %0d sample results and %0d nominal updates seen", compared, nominal_updates));
  endtask

  // 6b: applies alternating between two configurations, some while a sample is in the pipeline
  task automatic case_6b();
    int  line;
    int  offset;
    bit  use_b;
    bit  key_done;
    begin_case("6b");
    reset_with(CONFIG_A);
    line     = 1;
    key_done = 1'b0;
    use_b    = 1'b0;

    for (int i = 0; i < LEAD_LINES; i++) begin
      set_error(line, LEAD_ERROR[i]);
      if (LEAD_USE_B[i] != use_b) begin
        at_cycle(line * LINE - LINE / 4);
        use_b = LEAD_USE_B[i];
        applied = use_b ? CONFIG_B : CONFIG_A;
      end
      line++;
    end

    // configuration A in force at the sample, B arriving one cycle later
    set_error(line, KEY_ERROR);
    at_cycle(line * LINE + 1);
    applied = CONFIG_B;
    use_b = 1'b1;
    if (integ_before != KEY_INTEG) begin
      fail($sformatf("integ %0d before the sample, the input should give %0d", integ_before, KEY_INTEG));
    end
    at_cycle(line * LINE + LATENCY);
    @(negedge clk);
    if (!pll_ffw_upd || (pll_ffw != 24'(KEY_WORD))) begin
      fail($sformatf("the sample with configuration B arriving in its pipeline gave pll_ffw %0d, pll_ffw_upd %b, expected %0d",
                     pll_ffw, pll_ffw_upd, KEY_WORD));
    end
    key_done = 1'b1;
    line++;

    // an apply on every line, arriving from the cycle of the sample to one cycle after its result
    for (int i = 0; i < RANDOM_LINES; i++) begin
      set_error(line, int'($urandom_range(0, 120)) - 60);
      offset = int'($urandom_range(0, LATENCY + 2)) - 1;
      if (offset < 0) begin
        offset = -LINE / 4;
      end
      at_cycle(line * LINE + offset);
      use_b = !use_b;
      applied = use_b ? CONFIG_B : CONFIG_A;
      line++;
    end
    at_cycle(line * LINE);
    $display("6b: %0d samples, %0d updates compared, limits hit %0d high and %0d low", samples, compared,
             saturated_high, saturated_low);
    end_case(key_done && (samples == LEAD_LINES + 1 + RANDOM_LINES) && (compared == samples) && (queue.size() == 0)
             && (saturated_high > 0) && (saturated_low > 0),
             $sformatf("incomplete, %0d samples, %0d updates compared, %0d and %0d limit hits", samples, compared,
                       saturated_high, saturated_low));
  endtask

  initial begin
    case_6a();
    case_6b();
    if (failed_cases > 0) begin
      $fatal(1, "%0d of 2 cases failed", failed_cases);
    end
    $finish;
  end

  // a run that does not end fails
  initial begin
    #(64'd2 * HALF_PERIOD_PS * LINE * (LEAD_LINES + RANDOM_LINES + 128));
    $display("CASE %s FAIL: time-out", case_name);
    $fatal(1, "time-out");
  end

endmodule
