module cyl_rs_syndrome
  import cyl_gf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [39:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_resync,
  output logic        out_valid,
  output logic [7:0]  out_s0,
  output logic [7:0]  out_s1,
  output logic [7:0]  out_s2,
  output logic [7:0]  out_s3,
  output logic        out_errors,
  output logic        out_resync
);

  // multiplication by a constant as a bit matrix, row j in bits 8j+7:8j
  // S_i = r(alpha^i): per word, acc * alpha^(5i) plus symbol j times alpha^(i(4-j))
  localparam logic [63:0] STEP1 = constant_matrix(alpha_power(5));
  localparam logic [63:0] STEP2 = constant_matrix(alpha_power(10));
  localparam logic [63:0] STEP3 = constant_matrix(alpha_power(15));

  localparam logic [4:0][63:0] TERM1 = {
    constant_matrix(alpha_power(0)),
    constant_matrix(alpha_power(1)),
    constant_matrix(alpha_power(2)),
    constant_matrix(alpha_power(3)),
    constant_matrix(alpha_power(4))
  };
  localparam logic [4:0][63:0] TERM2 = {
    constant_matrix(alpha_power(0)),
    constant_matrix(alpha_power(2)),
    constant_matrix(alpha_power(4)),
    constant_matrix(alpha_power(6)),
    constant_matrix(alpha_power(8))
  };
  localparam logic [4:0][63:0] TERM3 = {
    constant_matrix(alpha_power(0)),
    constant_matrix(alpha_power(3)),
    constant_matrix(alpha_power(6)),
    constant_matrix(alpha_power(9)),
    constant_matrix(alpha_power(12))
  };

  logic [7:0] symbol [5];

  for (genvar j = 0; j < 5; j++) begin : g_symbol
    assign symbol[j] = in_data[39-8*j -: 8];
  end

  // the words of a codeword come in consecutive cycles, so the accumulators need no enable
  logic [7:0] acc0;
  logic [7:0] acc1;
  logic [7:0] acc2;
  logic [7:0] acc3;
  logic [7:0] acc0_next;
  logic [7:0] acc1_next;
  logic [7:0] acc2_next;
  logic [7:0] acc3_next;

  always_comb begin
    acc0_next = in_first ? 8'h00 : acc0;
    acc1_next = in_first ? 8'h00 : times_matrix(acc1, STEP1);
    acc2_next = in_first ? 8'h00 : times_matrix(acc2, STEP2);
    acc3_next = in_first ? 8'h00 : times_matrix(acc3, STEP3);
    for (int j = 0; j < 5; j++) begin
      acc0_next = acc0_next ^ symbol[j];
      acc1_next = acc1_next ^ times_matrix(symbol[j], TERM1[j]);
      acc2_next = acc2_next ^ times_matrix(symbol[j], TERM2[j]);
      acc3_next = acc3_next ^ times_matrix(symbol[j], TERM3[j]);
    end
  end

  logic codeword_done;
  logic codeword_resync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc0            <= '0;
      acc1            <= '0;
      acc2            <= '0;
      acc3            <= '0;
      codeword_done   <= 1'b0;
      codeword_resync <= 1'b0;
      out_valid       <= 1'b0;
    end else begin
      acc0          <= acc0_next;
      acc1          <= acc1_next;
      acc2          <= acc2_next;
      acc3          <= acc3_next;
      codeword_done <= in_last;
      out_valid     <= codeword_done;
      if (in_first) begin
        codeword_resync <= in_resync;
      end
    end
  end

  // syndrome register, clocked once per codeword
  logic gclk;

  cyl_clkgate u_gate (
    .clk     (clk),
    .enable  (codeword_done),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_s0     <= '0;
      out_s1     <= '0;
      out_s2     <= '0;
      out_s3     <= '0;
      out_errors <= 1'b0;
      out_resync <= 1'b0;
    end else begin
      out_s0     <= acc0;
      out_s1     <= acc1;
      out_s2     <= acc2;
      out_s3     <= acc3;
      out_errors <= |{acc0, acc1, acc2, acc3};
      out_resync <= codeword_resync;
    end
  end

endmodule
