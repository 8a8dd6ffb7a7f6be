module cyl_rs_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [39:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        read_start,
  input  logic        read_fix,
  input  logic        read_uncorr,
  input  logic        read_resync,
  input  logic [39:0] correction,
  output logic        dec_valid,
  output logic [39:0] dec_data,
  output logic        dec_first,
  output logic        dec_last,
  output logic        dec_resync,
  output logic        dec_uncorr,
  output logic        ev_uncorr,
  input  logic        cnt_clear,
  output logic [15:0] cnt_cw_corrected,
  output logic [15:0] cnt_cw_uncorr
);

  localparam int BANKS = 3;
  localparam int ENTRY_W = 42;
  localparam logic [5:0] LAST_WORD = 6'd49;

  function automatic logic [1:0] next_bank(input logic [1:0] bank);
    return (bank == 2'd2) ? 2'd0 : bank + 2'd1;
  endfunction

  // write side: a codeword takes the next bank once it is complete
  logic [1:0] write_bank;
  logic [5:0] write_next;
  logic [5:0] write_word;

  assign write_word = in_first ? 6'd0 : write_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= '0;
      write_next <= '0;
    end else if (in_valid) begin
      write_next <= write_word + 6'd1;
      if (in_last) begin
        write_bank <= next_bank(write_bank);
      end
    end
  end

  // read side: the codeword tags are copied to every word it reads
  logic       read_active;
  logic [5:0] read_word;
  logic [1:0] read_bank;
  logic [1:0] read_next_bank;
  logic       read_word_fix;
  logic       read_word_uncorr;
  logic       read_word_resync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active      <= 1'b0;
      read_word        <= '0;
      read_bank        <= '0;
      read_next_bank   <= '0;
      read_word_fix    <= 1'b0;
      read_word_uncorr <= 1'b0;
      read_word_resync <= 1'b0;
    end else if (read_start) begin
      read_active      <= 1'b1;
      read_word        <= '0;
      read_bank        <= read_next_bank;
      read_next_bank   <= next_bank(read_next_bank);
      read_word_fix    <= read_fix;
      read_word_uncorr <= read_uncorr;
      read_word_resync <= read_resync;
    end else if (read_active) begin
      read_word <= read_word + 6'd1;
      if (read_word == LAST_WORD) begin
        read_active <= 1'b0;
      end
    end
  end

  // macro pin registers, one set per bank, and the shared write data
  logic [BANKS-1:0]   bank_en;
  logic [BANKS-1:0]   bank_we;
  logic [5:0]         bank_addr [BANKS];
  logic [ENTRY_W-1:0] bank_din;
  logic [63:0]        bank_din_full;
  logic [ENTRY_W-1:0] bank_dout [BANKS];
  logic [63:ENTRY_W]  dout_unused [BANKS];
  logic [BANKS-1:0]   write_here;
  logic [BANKS-1:0]   read_here;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_here[bank] = in_valid && write_bank == 2'(bank);
      read_here[bank]  = read_active && read_bank == 2'(bank);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_en  <= '0;
      bank_we  <= '0;
      bank_din <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_addr[bank] <= '0;
      end
    end else begin
      bank_en  <= write_here | read_here;
      bank_we  <= write_here;
      bank_din <= {in_last, in_first, in_data};
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_addr[bank] <= write_here[bank] ? write_word : read_word;
      end
    end
  end

  assign bank_din_full = {{(64-ENTRY_W){1'b0}}, bank_din};

  cyl_sram_sp64x64 u_bank0 (
    .clk  (clk),
    .en   (bank_en[0]),
    .we   (bank_we[0]),
    .addr (bank_addr[0]),
    .din  (bank_din_full),
    .dout ({dout_unused[0], bank_dout[0]})
  );

  cyl_sram_sp64x64 u_bank1 (
    .clk  (clk),
    .en   (bank_en[1]),
    .we   (bank_we[1]),
    .addr (bank_addr[1]),
    .din  (bank_din_full),
    .dout ({dout_unused[1], bank_dout[1]})
  );

  cyl_sram_sp64x64 u_bank2 (
    .clk  (clk),
    .en   (bank_en[2]),
    .we   (bank_we[2]),
    .addr (bank_addr[2]),
    .din  (bank_din_full),
    .dout ({dout_unused[2], bank_dout[2]})
  );

  // word tags through the read pipeline: pins, macro, capture
  logic       pins_valid;
  logic [1:0] pins_bank;
  logic       pins_fix;
  logic       pins_uncorr;
  logic       pins_resync;
  logic       macro_valid;
  logic [1:0] macro_bank;
  logic       macro_fix;
  logic       macro_uncorr;
  logic       macro_resync;
  logic       capture_valid;
  logic [1:0] capture_bank;
  logic       capture_fix;
  logic       capture_uncorr;
  logic       capture_resync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pins_valid     <= 1'b0;
      pins_bank      <= '0;
      pins_fix       <= 1'b0;
      pins_uncorr    <= 1'b0;
      pins_resync    <= 1'b0;
      macro_valid    <= 1'b0;
      macro_bank     <= '0;
      macro_fix      <= 1'b0;
      macro_uncorr   <= 1'b0;
      macro_resync   <= 1'b0;
      capture_valid  <= 1'b0;
      capture_bank   <= '0;
      capture_fix    <= 1'b0;
      capture_uncorr <= 1'b0;
      capture_resync <= 1'b0;
    end else begin
      pins_valid     <= read_active;
      pins_bank      <= read_bank;
      pins_fix       <= read_word_fix;
      pins_uncorr    <= read_word_uncorr;
      pins_resync    <= read_word_resync;
      macro_valid    <= pins_valid;
      macro_bank     <= pins_bank;
      macro_fix      <= pins_fix;
      macro_uncorr   <= pins_uncorr;
      macro_resync   <= pins_resync;
      capture_valid  <= macro_valid;
      capture_bank   <= macro_bank;
      capture_fix    <= macro_fix;
      capture_uncorr <= macro_uncorr;
      capture_resync <= macro_resync;
    end
  end

  // capture registers at the read pins; every bit goes straight into a flip-flop
  logic [ENTRY_W-1:0] captured [BANKS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        captured[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        captured[bank] <= bank_dout[bank];
      end
    end
  end

  // correction and output register
  logic [ENTRY_W-1:0] entry;
  logic               word_first;
  logic               corrected;

  always_comb begin
    case (capture_bank)
      2'd0:    entry = captured[0];
      2'd1:    entry = captured[1];
      default: entry = captured[2];
    endcase
  end

  assign word_first = capture_valid && entry[40];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid  <= 1'b0;
      dec_data   <= '0;
      dec_first  <= 1'b0;
      dec_last   <= 1'b0;
      dec_resync <= 1'b0;
      dec_uncorr <= 1'b0;
      ev_uncorr  <= 1'b0;
      corrected  <= 1'b0;
    end else begin
      dec_valid  <= capture_valid;
      dec_data   <= capture_fix ? entry[39:0] ^ correction : entry[39:0];
      dec_first  <= word_first;
      dec_last   <= capture_valid && entry[41];
      dec_resync <= capture_valid && capture_resync;
      dec_uncorr <= capture_valid && capture_uncorr;
      ev_uncorr  <= word_first && capture_uncorr;
      corrected  <= word_first && capture_fix && !capture_uncorr;
    end
  end

  // saturating counters, one cycle after the first word; a clear keeps the event of its own cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_cw_corrected <= '0;
      cnt_cw_uncorr    <= '0;
    end else begin
      if (cnt_clear) begin
        cnt_cw_corrected <= {15'd0, corrected};
      end else if (corrected && cnt_cw_corrected != 16'hFFFF) begin
        cnt_cw_corrected <= cnt_cw_corrected + 16'd1;
      end

      if (cnt_clear) begin
        cnt_cw_uncorr <= {15'd0, ev_uncorr};
      end else if (ev_uncorr && cnt_cw_uncorr != 16'hFFFF) begin
        cnt_cw_uncorr <= cnt_cw_uncorr + 16'd1;
      end
    end
  end

  // a bank is never written and read in one cycle
  assert property (@(posedge clk) disable iff (!rst_n) (write_here & read_here) == '0);

  // a codeword is 50 words in consecutive cycles
  assert property (@(posedge clk) disable iff (!rst_n) in_valid && !in_first |-> $past(in_valid));
  assert property (@(posedge clk) disable iff (!rst_n) in_valid && in_last |-> write_word == LAST_WORD);

endmodule
