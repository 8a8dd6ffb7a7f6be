module decoder_gate_checker #(
  parameter int CODEWORDS_MAX = 2048
) (
  input logic link_clk,
  input logic gclk,
  input logic rst_n,
  input int   link_word,
  input logic active,
  input int   stage
);

  localparam int SHOWN = 12;

  // A stage holds a codeword for 51 cycles from its first load, since codewords come at least one 51-word frame
  // apart. The decoder's latency is fixed, so its loads are checked exactly, in cycles from the one in which word 0
  // sits in the west port register (cycle 0 of the pipeline table in the Decoder document).
  localparam int WINDOW = 51;

  localparam int SYNDROME   = 0;
  localparam int SOLVER1    = 1;
  localparam int SOLVER2    = 2;
  localparam int SOLVER3    = 3;
  localparam int LANES      = 4;
  localparam int CORRECTION = 5;

  typedef struct {
    int   entry;
    int   word;
    int   start;
    logic errors;
    logic corrected;
  } codeword_t;

  string       name;
  string       test_name;
  string       file_name;
  logic [31:0] record [CODEWORDS_MAX + 2];
  int          count;
  int          limit;
  logic        tried;
  logic        loaded;
  logic        reset_seen;
  logic        ended;
  int          errors;
  int          edges;
  int          edges_before;
  int          cycle;
  int          seen_word;
  int          next;
  codeword_t   held [$];
  int          running_checked;
  int          stopped_checked;
  int          idle_checked;
  int          loading_in_record;
  int          skipped_in_record;

  function automatic string stage_name();
    case (stage)
      SYNDROME:   return "syndrome register";
      SOLVER1:    return "solver stage 1";
      SOLVER2:    return "solver stage 2";
      SOLVER3:    return "solver stage 3";
      LANES:      return "Chien lanes";
      CORRECTION: return "correction register";
      default:    return "unknown stage";
    endcase
  endfunction

  // the cycle in which a stage first holds a codeword
  function automatic int first_load();
    case (stage)
      SYNDROME:   return 52;
      SOLVER1:    return 53;
      SOLVER2:    return 54;
      SOLVER3:    return 55;
      LANES:      return 60;
      default:    return 62;
    endcase
  endfunction

  // the syndrome register takes every codeword, the solver those with errors, Chien and Forney corrected ones
  function automatic logic takes(input logic errors_present, input logic corrected);
    case (stage)
      SYNDROME:   return 1'b1;
      SOLVER1,
      SOLVER2,
      SOLVER3:    return errors_present;
      default:    return corrected;
    endcase
  endfunction

  // the lanes hold word 0 for two cycles, and the correction register takes one word a cycle
  function automatic logic loads(input codeword_t codeword, input int offset);
    if (!takes(codeword.errors, codeword.corrected)) begin
      return 1'b0;
    end
    case (stage)
      LANES:      return offset == 60 || (offset >= 62 && offset <= 110);
      CORRECTION: return offset >= 62 && offset <= 111;
      default:    return offset == first_load();
    endcase
  endfunction

  function automatic string describe(input codeword_t codeword);
    string kind;
    kind = "clean";
    if (codeword.corrected) begin
      kind = "corrected";
    end else if (codeword.errors) begin
      kind = "flagged";
    end
    return $sformatf("codeword %0d (link word %0d, %s)", codeword.entry, codeword.word, kind);
  endfunction

  function automatic void report(input string message);
    errors++;
    if (errors <= SHOWN) begin
      $display("ERROR %t: decoder clock gate %s (%s): %s", $realtime, name, stage_name(), message);
    end
  endfunction

  // the run's record, read once the gate is known to be a decoder gate
  function automatic void load();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    file_name = {"tests/cases/", test_name, "/codewords.hex"};
    record[0] = '1;
    $readmemh(file_name, record);
    count = int'(record[0]);
    limit = int'(record[1]);
    loaded = record[0] !== '1 && count <= CODEWORDS_MAX;
    tried = 1'b1;
  endfunction

  initial begin
    name = $sformatf("%m");
    tried = 1'b0;
    loaded = 1'b0;
    count = 0;
    limit = 0;
    reset_seen = 1'b0;
    ended = 1'b0;
    errors = 0;
    edges = 0;
    edges_before = 0;
    cycle = 0;
    seen_word = 0;
    next = 0;
    running_checked = 0;
    stopped_checked = 0;
    idle_checked = 0;
  end

  // the model was not reset with the design, so a reset may come only after the record's last link word
  always @(negedge rst_n) begin
    if (active && reset_seen && loaded && link_word > 0 && link_word <= limit) begin
      report($sformatf("reset in mid-traffic at link word %0d, inside the codeword record of %s", link_word,
                       file_name));
    end
    reset_seen = 1'b1;
  end

  always @(posedge gclk) begin
    edges++;
  end

  // one check per link cycle, at its falling edge, for the rising edge that began the cycle
  always @(negedge link_clk) begin
    logic ran;
    logic expected;
    int   owner;
    int   offset;
    ran = edges != edges_before;
    edges_before = edges;
    if (active && !tried) begin
      load();
    end
    if (active && loaded && !ended) begin
      if (!rst_n || !reset_seen) begin
        held.delete();
      end else begin
        cycle++;

        // the port register took a new link word at this cycle's rising edge
        if (link_word != seen_word) begin
          seen_word = link_word;
          if (link_word - 1 >= limit) begin
            ended = 1'b1;
          end else begin
            while (next < count && int'(record[next + 2][29:0]) < link_word - 1) begin
              report($sformatf("codeword %0d of the record, at link word %0d, was never sent", next,
                               record[next + 2][29:0]));
              next++;
            end
            if (next < count && int'(record[next + 2][29:0]) == link_word - 1) begin
              held.push_back('{next, link_word - 1, cycle, record[next + 2][31], record[next + 2][30]});
              next++;
            end
          end
        end

        // the codeword in the stage's window, if any, and the load it expects
        owner = -1;
        expected = 1'b0;
        foreach (held[i]) begin
          offset = cycle - held[i].start;
          if (offset >= first_load() && offset < first_load() + WINDOW) begin
            owner = i;
            expected = loads(held[i], offset);
          end
        end
        if (!ended) begin
          if (owner < 0) begin
            idle_checked++;
            if (ran) begin
              report("clock edge while the stage holds no codeword");
            end
          end else begin
            offset = cycle - held[owner].start;
            if (ran && !expected) begin
              report($sformatf("clock edge in cycle %0d of %s", offset, describe(held[owner])));
            end else if (!ran && expected) begin
              report($sformatf("no clock edge in cycle %0d of %s, which the stage loads", offset,
                               describe(held[owner])));
            end
            if (offset == first_load() + WINDOW - 1) begin
              if (takes(held[owner].errors, held[owner].corrected)) begin
                running_checked++;
              end else begin
                stopped_checked++;
              end
              checker_census_pkg::decoder_windows++;
              held.delete(owner);
            end
          end
        end
      end
    end
  end

  final begin
    if (active) begin
      if (!tried) begin
        load();
      end
      loading_in_record = 0;
      skipped_in_record = 0;
      for (int i = 0; loaded && i < count; i++) begin
        if (takes(record[i + 2][31], record[i + 2][30])) begin
          loading_in_record++;
        end else begin
          skipped_in_record++;
        end
      end
      if (!loaded) begin
        report($sformatf("no codeword record in %s", file_name));
      end
      if (loading_in_record != 0 && running_checked == 0) begin
        report($sformatf("%0d codewords of the record load the stage, and none was checked", loading_in_record));
      end
      if (skipped_in_record != 0 && stopped_checked == 0) begin
        report($sformatf("%0d codewords of the record leave the stage stopped, and none was checked",
                         skipped_in_record));
      end
      if (errors != 0 || $test$plusargs("checker_counts")) begin
        $display("decoder clock gate %s (%s): %0d codewords checked running, %0d stopped, %0d idle cycles, %0d errors",
                 name, stage_name(), running_checked, stopped_checked, idle_checked, errors);
      end
      if (errors != 0) begin
        $display("BENCH FAIL");
      end
    end
  end

endmodule
