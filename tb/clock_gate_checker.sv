module clock_gate_checker #(
  parameter int SETTLE = 16,
  parameter int MARGIN = 32
) (
  input logic        clk,
  input logic        gclk,
  input logic        gate,
  input logic        test_enable,
  input logic        link_clk,
  input logic        pix_clk,
  input logic        rst_n,
  input int          link_word,
  input logic        hclk,
  input logic        hsel,
  input logic [11:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic [31:0] hwdata,
  input logic        hready,
  input logic [31:0] hrdata
);

  localparam int SHOWN = 12;

  // decoder gates in pipeline order, by the end of their instance paths
  localparam int DECODER_STAGES = 6;
  localparam string DECODER_PATHS [DECODER_STAGES] = '{
    "u_syndrome.u_gate.",
    "u_solver.u_gate1.",
    "u_solver.u_gate2.",
    "u_solver.u_gate3.",
    "u_chien.u_lane_gate.",
    "u_chien.u_correction_gate."
  };

  typedef enum {
    LINK,
    PIXEL,
    DECODER,
    INFERRED,
    OTHER
  } place_t;

  string  name;
  place_t place;
  int     stream;
  int     stage;
  logic   reset_seen;
  int     errors;
  int     edges;
  int     edges_before;
  int     seen_changes;
  int     own_cycles;
  int     pixel_cycles;
  int     stopped_checked;
  int     running_checked;
  int     latest_edge;
  int     at;

  // every gate against its latch, which takes the enable while the clock is low
  logic    open_enable;
  logic    latched;
  logic    raced;
  logic    phase_open;
  realtime clock_rise_at;
  realtime open_change_at;
  realtime gated_rise_at;
  realtime gated_fall_at;
  int      gated_rises;
  int      rises_before;
  int      released_cycles;
  int      cycles;
  int      passed;

  logic [1:0] link_on;
  logic [1:0] pixel_on;
  logic [1:0] known;
  int         changes [2];
  int         frame_bound [2];

  stream_enable_monitor u_enables (
    .hclk        (hclk),
    .rst_n       (rst_n),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .link_on     (link_on),
    .pixel_on    (pixel_on),
    .known       (known),
    .changes     (changes),
    .frame_bound (frame_bound)
  );

  decoder_gate_checker u_decoder (
    .link_clk  (link_clk),
    .gclk      (gclk),
    .rst_n     (rst_n),
    .link_word (link_word),
    .active    (place == DECODER && stage >= 0),
    .stage     (stage)
  );

  function automatic void report(input string message);
    errors++;
    if (errors <= SHOWN) begin
      $display("ERROR %t: clock gate %s: %s", $realtime, name, message);
    end
  endfunction

  function automatic int find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  // the gate's place from its instance path, which a netlist keeps in the cell's escaped name; synthesis names
  // the gates that it infers for register enables clockgate, also inside a stream or the decoder
  initial begin
    name = $sformatf("%m");
    place = OTHER;
    stream = -1;
    stage = -1;
    at = find(name, "g_stream[");
    if (at >= 0 && name.len() > at + 9) begin
      if (name[at + 9] == "0") begin
        stream = 0;
      end else if (name[at + 9] == "1") begin
        stream = 1;
      end
    end
    if (find(name, "clockgate") >= 0) begin
      place = INFERRED;
      checker_census_pkg::inferred_gates++;
    end else if (stream >= 0 && find(name, "u_packer.") >= 0) begin
      place = LINK;
      checker_census_pkg::link_gates[stream]++;
    end else if (stream >= 0 && find(name, "u_stream_out.") >= 0) begin
      place = PIXEL;
      checker_census_pkg::pixel_gates[stream]++;
    end else if (find(name, "u_rs_decoder.") >= 0) begin
      place = DECODER;
      checker_census_pkg::decoder_gates++;
      for (int i = 0; i < DECODER_STAGES; i++) begin
        if (find(name, DECODER_PATHS[i]) >= 0) begin
          stage = i;
          checker_census_pkg::decoder_stages[i]++;
        end
      end
      if (stage < 0) begin
        $display("ERROR: decoder clock gate %s is at no stage of the decoder", name);
        checker_census_pkg::other_gates++;
      end
    end else begin
      $display("ERROR: clock gate %s is neither a stream gate nor a decoder gate", name);
      checker_census_pkg::other_gates++;
    end
    reset_seen = 1'b0;
    errors = 0;
    edges = 0;
    edges_before = 0;
    seen_changes = 0;
    own_cycles = 0;
    pixel_cycles = 0;
    stopped_checked = 0;
    running_checked = 0;
    latest_edge = 0;
    open_enable = 1'bx;
    latched = 1'bx;
    raced = 1'b0;
    phase_open = 1'b0;
    clock_rise_at = 0.0;
    open_change_at = -1.0;
    gated_rise_at = -1.0;
    gated_fall_at = -1.0;
    gated_rises = 0;
    rises_before = 0;
    released_cycles = 0;
    cycles = 0;
    passed = 0;
  end

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    released_cycles = 0;
  end

  // An enable that changes in the time step of the clock's rise, before the rise, comes from another domain and
  // may be taken or not in a zero-delay run, so that cycle is not held to either.
  always @(clk or gate or test_enable) begin
    if (clk === 1'b0 && (gate | test_enable) !== open_enable) begin
      open_enable = gate | test_enable;
      open_change_at = $realtime;
    end
  end

  always @(posedge clk) begin
    latched = open_enable;
    raced = open_change_at == $realtime;
    clock_rise_at = $realtime;
    rises_before = gated_rise_at == $realtime ? gated_rises - 1 : gated_rises;
    phase_open = reset_seen;
    if (reset_seen && gated_rise_at != $realtime && gated_rise_at > gated_fall_at) begin
      report("GCLK stayed high through the low phase of CLK");
    end
    if (reset_seen && rst_n) begin
      released_cycles++;
    end
  end

  always @(posedge gclk) begin
    edges++;
    gated_rises++;
    gated_rise_at = $realtime;
    if (reset_seen && clk !== 1'b1) begin
      report("GCLK rose while CLK is low");
    end
  end

  always @(negedge gclk) begin
    gated_fall_at = $realtime;
  end

  always @(gclk) begin
    if (released_cycles > SETTLE && $isunknown(gclk)) begin
      report("GCLK unknown after reset");
    end
  end

  always @(posedge pix_clk) begin
    pixel_cycles++;
  end

  // one check per cycle of the gate's clock, at its falling edge
  always @(negedge clk) begin
    logic side_on;
    logic ran;
    int   pulses;
    ran = edges != edges_before;
    edges_before = edges;

    // every gate: one pulse at the rise of CLK while the latched enable is high, none while it is low
    if (phase_open) begin
      phase_open = 1'b0;
      pulses = gated_rises - rises_before;
      if (pulses > 1) begin
        report($sformatf("GCLK pulsed %0d times in one high phase of CLK", pulses));
      end else if (pulses == 1 && gated_rise_at != clock_rise_at) begin
        report($sformatf("GCLK rose %0.3f ns after CLK", gated_rise_at - clock_rise_at));
      end
      if (!raced && latched === 1'b1 && pulses == 0) begin
        report("no GCLK pulse in a high phase of CLK with the enable latched high");
      end else if (!raced && latched === 1'b0 && pulses != 0) begin
        report("GCLK pulse in a high phase of CLK with the enable latched low");
      end
      if (cycles == 0 && place == INFERRED) begin
        checker_census_pkg::inferred_clocked++;
      end
      if (passed == 0 && pulses != 0 && place == INFERRED) begin
        checker_census_pkg::inferred_passed++;
      end
      cycles++;
      if (pulses != 0) begin
        passed++;
      end
      if (raced) begin
        checker_census_pkg::raced_cycles++;
      end
      if (place == INFERRED) begin
        checker_census_pkg::inferred_cycles++;
      end else begin
        checker_census_pkg::block_cycles++;
      end
    end
    if (place == LINK || place == PIXEL) begin
      if (!rst_n || !reset_seen || changes[stream] != seen_changes) begin
        seen_changes = changes[stream];
        own_cycles = 0;
        pixel_cycles = 0;
      end else begin
        own_cycles++;
        side_on = place == LINK ? link_on[stream] : pixel_on[stream];

        // enabled: the gate passes every clock edge once the enable has crossed to the stream's domain
        if (known[stream] && side_on && own_cycles > SETTLE) begin
          running_checked++;
          if (!ran) begin
            report($sformatf("no clock edge while stream %0d is enabled", stream));
          end
        end

        // disabled: the raster ends its frame and the pointer handshake ends, then the clock stops
        if (known[stream] && !link_on[stream] && !pixel_on[stream] && ran && pixel_cycles > latest_edge) begin
          latest_edge = pixel_cycles;
        end
        if (known[stream] && !link_on[stream] && !pixel_on[stream] && own_cycles > MARGIN
            && pixel_cycles > frame_bound[stream] + MARGIN) begin
          stopped_checked++;
          if (ran) begin
            report($sformatf("clock edge while stream %0d is disabled, %0d pixel cycles after the disable or reset",
                             stream, pixel_cycles));
          end
        end
      end
    end
  end

  final begin
    if (place == INFERRED && cycles == 0) begin
      $display("ERROR: clock gate %s saw no edge of its clock during the run", name);
      errors++;
    end
    if (place == INFERRED && errors != 0) begin
      $display("clock gate %s: inferred, %0d cycles checked, %0d passed, %0d errors", name, cycles, passed, errors);
    end
    if ((place == LINK || place == PIXEL) && stopped_checked == 0) begin
      $display("ERROR: clock gate %s was never checked with its stream disabled", name);
      errors++;
    end
    if ((place == LINK || place == PIXEL) && (errors != 0 || $test$plusargs("checker_counts"))) begin
      $display("clock gate %s: stream %0d, %0d cycles checked stopped and %0d running, %0d errors", name, stream,
               stopped_checked, running_checked, errors);
      $display("clock gate %s: last edge %0d pixel cycles after a disable or reset, bound %0d", name, latest_edge,
               frame_bound[stream] + MARGIN);
    end
    if (errors != 0 || place == OTHER) begin
      $display("BENCH FAIL");
    end
  end

endmodule
