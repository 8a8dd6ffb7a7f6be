module checker_census #(
  parameter int BANKS          = 3,
  parameter int DECODER_STAGES = 6
);

  import checker_census_pkg::*;

  final begin
    int problems;
    problems = 0;
    if ($test$plusargs("checker_counts")) begin
      $display("census: %0d delay-buffer banks with %0d reads checked, %0d decoder gates with %0d windows checked",
               buffer_banks, buffer_reads, decoder_gates, decoder_windows);
      $display("census: stream gates %0d %0d (link) and %0d %0d (pixel)", link_gates[0], link_gates[1], pixel_gates[0],
               pixel_gates[1]);
      $display("census: %0d inferred register gates, %0d clocked, %0d passed a clock edge, %0d held off the whole run",
               inferred_gates, inferred_clocked, inferred_passed, inferred_gates - inferred_passed);
      $display("census: latched enable checked in %0d cycles of inferred gates and %0d of the block's, %0d raced",
               inferred_cycles, block_cycles, raced_cycles);
    end
    if (buffer_banks != BANKS) begin
      $display("ERROR: the buffer schedule checker is bound to %0d banks, expected %0d", buffer_banks, BANKS);
      problems++;
    end
    if (buffer_reads == 0) begin
      $display("ERROR: no read of a delay-buffer bank was checked");
      problems++;
    end
    for (int stream = 0; stream < 2; stream++) begin
      if (link_gates[stream] != 1 || pixel_gates[stream] != 1) begin
        $display("ERROR: stream %0d has %0d link and %0d pixel clock gates under the gate checker, expected one each",
                 stream, link_gates[stream], pixel_gates[stream]);
        problems++;
      end
    end
    for (int stage = 0; stage < DECODER_STAGES; stage++) begin
      if (decoder_stages[stage] != 1) begin
        $display("ERROR: decoder stage %0d has %0d clock gates under the gate checker, expected one", stage,
                 decoder_stages[stage]);
        problems++;
      end
    end
    if (decoder_gates != DECODER_STAGES) begin
      $display("ERROR: %0d decoder clock gates under the gate checker, expected %0d", decoder_gates, DECODER_STAGES);
      problems++;
    end
    if (decoder_windows == 0) begin
      $display("ERROR: no codeword window was checked at a decoder clock gate");
      problems++;
    end
    if (inferred_clocked != inferred_gates) begin
      $display("ERROR: %0d of %0d inferred register gates saw no edge of their clock during the run",
               inferred_gates - inferred_clocked, inferred_gates);
      problems++;
    end
    if (other_gates != 0) begin
      $display("ERROR: %0d clock gates could not be placed by their names", other_gates);
      problems++;
    end
    if (problems != 0) begin
      $display("BENCH FAIL");
    end
  end

endmodule
