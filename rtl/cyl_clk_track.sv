module cyl_clk_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_enable,
  input  logic        cfg_master,
  input  logic [3:0]  cfg_kp_shift,
  input  logic [3:0]  cfg_ki_shift,
  input  logic [23:0] cfg_nominal,
  input  logic [23:0] cfg_ffw_min,
  input  logic [23:0] cfg_ffw_max,
  input  logic [1:0]  stream_en,
  input  logic [9:0]  occupancy0,
  input  logic [9:0]  occupancy1,
  input  logic        aligned0,
  input  logic        aligned1,
  input  logic        line_strobe0,
  input  logic        line_strobe1,
  output logic [23:0] pll_ffw,
  output logic        pll_ffw_upd
);

  // master stream
  logic [9:0] occupancy;
  logic       sample;

  assign occupancy = cfg_master ? occupancy1 : occupancy0;
  assign sample    = cfg_enable
                   & (cfg_master ? (stream_en[1] & aligned1 & line_strobe1)
                                 : (stream_en[0] & aligned0 & line_strobe0));

  // proportional term on the nominal word, and the integrator step
  // the sample's nominal word and limits are taken in its own cycle, so that an apply
  // arriving while the sample is in the pipeline changes only the next sample
  logic signed [10:0] error;
  logic signed [25:0] error_wide;
  logic signed [26:0] ffw_base;
  logic signed [25:0] integ_step;
  logic        [23:0] ffw_min_held;
  logic        [23:0] ffw_max_held;
  logic               error_valid;

  assign error      = $signed({1'b0, occupancy}) - 11'sd256;
  assign error_wide = 26'(error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ffw_base     <= '0;
      integ_step   <= '0;
      ffw_min_held <= '0;
      ffw_max_held <= '0;
      error_valid  <= 1'b0;
    end else begin
      ffw_base    <= $signed({3'd0, cfg_nominal}) + 27'(error_wide <<< cfg_kp_shift);
      integ_step  <= error_wide <<< cfg_ki_shift;
      error_valid <= sample;
      if (sample) begin
        ffw_min_held <= cfg_ffw_min;
        ffw_max_held <= cfg_ffw_max;
      end
    end
  end

  // integrator candidate in two halves, the carry between them is added in the next stage
  logic signed [31:0] integ;
  logic        [16:0] candidate_low;
  logic signed [16:0] candidate_high;
  logic signed [26:0] ffw_base_held;
  logic               term_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_low  <= '0;
      candidate_high <= '0;
      ffw_base_held  <= '0;
      term_valid     <= 1'b0;
    end else begin
      candidate_low  <= {1'b0, integ[15:0]} + {1'b0, integ_step[15:0]};
      candidate_high <= 17'($signed(integ[31:16])) + 17'($signed(integ_step[25:16]));
      ffw_base_held  <= ffw_base;
      term_valid     <= error_valid & cfg_enable;
    end
  end

  // unlimited frequency word: nominal + proportional + candidate >>> 8
  logic signed [26:0] ffw_raw;
  logic signed [31:0] integ_held;
  logic signed [26:0] integ_part;
  logic signed [26:0] integ_carry;
  logic               raw_valid;

  assign integ_part  = 27'($signed({candidate_high, candidate_low[15:8]}));
  assign integ_carry = {18'd0, candidate_low[16], 8'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ffw_raw    <= '0;
      integ_held <= '0;
      raw_valid  <= 1'b0;
    end else begin
      ffw_raw    <= ffw_base_held + integ_part + integ_carry;
      integ_held <= {candidate_high[15:0] + {15'd0, candidate_low[16]}, candidate_low[15:0]};
      raw_valid  <= term_valid & cfg_enable;
    end
  end

  // limits, and the integrator moves only when the word is within them
  logic above_max;
  logic below_min;

  assign above_max = ffw_raw > $signed({3'd0, ffw_max_held});
  assign below_min = ffw_raw < $signed({3'd0, ffw_min_held});

  // while disabled the nominal word waits one cycle after an update, because pll_ffw_upd
  // must not be high in two consecutive cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integ       <= '0;
      pll_ffw     <= cyl_pkg::RST_TRK_NOMINAL;
      pll_ffw_upd <= 1'b0;
    end else if (!cfg_enable) begin
      integ <= '0;
      if (pll_ffw_upd) begin
        pll_ffw_upd <= 1'b0;
      end else begin
        pll_ffw     <= cfg_nominal;
        pll_ffw_upd <= pll_ffw != cfg_nominal;
      end
    end else if (raw_valid) begin
      pll_ffw_upd <= 1'b1;
      if (above_max) begin
        pll_ffw <= ffw_max_held;
      end else if (below_min) begin
        pll_ffw <= ffw_min_held;
      end else begin
        pll_ffw <= ffw_raw[23:0];
        integ   <= integ_held;
      end
    end else begin
      pll_ffw_upd <= 1'b0;
    end
  end

endmodule
