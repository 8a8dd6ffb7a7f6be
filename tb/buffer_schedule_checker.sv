module buffer_schedule_checker #(
  parameter int WORDS    = 50,
  parameter int DISTANCE = 58
) (
  input logic       clk,
  input logic       rst_n,
  input logic       mem_enable,
  input logic       write_enable,
  input logic       read_enable,
  input logic [5:0] address
);

  localparam int SHOWN = 12;

  string name;
  logic  reset_seen;
  int    cycle;
  int    errors;
  int    writes;
  int    codewords;
  int    reads_checked;

  // write run of the codeword in progress
  logic  write_active;
  int    write_start;

  // read runs: the cycle of word 0 of every complete codeword not read yet
  int    read_due [$];
  logic  read_active;
  int    read_start;

  function automatic void report(input string message);
    errors++;
    if (errors <= SHOWN) begin
      $display("ERROR %t: bank %s: %s", $realtime, name, message);
    end
  endfunction

  function automatic void clear();
    write_active = 1'b0;
    read_active = 1'b0;
    read_due.delete();
  endfunction

  initial begin
    name = $sformatf("%m");
    reset_seen = 1'b0;
    cycle = 0;
    errors = 0;
    writes = 0;
    codewords = 0;
    reads_checked = 0;
    write_start = 0;
    read_start = 0;
    clear();
    checker_census_pkg::buffer_banks++;
  end

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    clear();
  end

  always @(posedge clk) begin
    logic read;
    logic write;
    int   expected;
    if (!rst_n || !reset_seen) begin
      clear();
    end else begin
      cycle++;

      // the pins of a memory access
      if (mem_enable === 1'b1 && ($isunknown(write_enable) || $isunknown(read_enable) || $isunknown(address))) begin
        report($sformatf("unknown pins in an access: WEN %b, REN %b, ADDR %b", write_enable, read_enable, address));
      end else if ($isunknown(mem_enable)) begin
        report("MEN is unknown");
      end
      write = mem_enable === 1'b1 && write_enable === 1'b1;
      read  = mem_enable === 1'b1 && read_enable === 1'b1 && !write;
      if (write && read_enable === 1'b1) begin
        report($sformatf("read in the cycle that writes address %0d", address));
      end

      // the read slot of this cycle
      if (read_due.size() != 0 && read_due[0] <= cycle) begin
        if (read_active) begin
          report($sformatf("a codeword is due while word %0d of the previous one is read", cycle - read_start));
        end
        read_active = 1'b1;
        read_start = read_due.pop_front();
      end
      expected = read_active ? cycle - read_start : -1;

      if (read) begin
        if (expected < 0) begin
          report($sformatf("read of address %0d outside the read slots of its codewords", address));
        end else if (int'(address) != expected) begin
          report($sformatf("read of address %0d in the slot of word %0d", address, expected));
        end else begin
          reads_checked++;
          checker_census_pkg::buffer_reads++;
        end
      end else if (expected >= 0) begin
        report($sformatf("word %0d of the codeword written from cycle %0d is not read %0d cycles after its write",
                         expected, read_start - DISTANCE, DISTANCE));
      end
      if (expected == WORDS - 1) begin
        read_active = 1'b0;
      end

      // writes come in address order, one codeword word per cycle, and never overwrite an unread word
      if (write) begin
        writes++;
        if (address == 6'd0) begin
          write_active = 1'b1;
          write_start = cycle;
        end else if (!write_active || int'(address) != cycle - write_start) begin
          report($sformatf("write of address %0d out of order", address));
          write_active = 1'b0;
        end
        if (read_active && read_start + int'(address) > cycle) begin
          report($sformatf("write of address %0d before its word is read", address));
        end
        foreach (read_due[i]) begin
          if (read_due[i] + int'(address) > cycle) begin
            report($sformatf("write of address %0d before its word is read", address));
          end
        end
        if (write_active && int'(address) == WORDS - 1) begin
          codewords++;
          read_due.push_back(write_start + DISTANCE);
          write_active = 1'b0;
        end
      end else begin
        write_active = 1'b0;
      end
    end
  end

  final begin
    if (writes != 0 && reads_checked == 0) begin
      $display("ERROR: bank %s was written but no read was checked", name);
      errors++;
    end
    if (errors != 0 || $test$plusargs("checker_counts")) begin
      $display("bank %s: %0d writes, %0d codewords, %0d reads checked, %0d errors", name, writes, codewords,
               reads_checked, errors);
    end
    if (errors != 0) begin
      $display("BENCH FAIL");
    end
  end

endmodule
