module cyl_rs_solver
  import cyl_gf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       in_valid,
  input  logic [7:0] in_s0,
  input  logic [7:0] in_s1,
  input  logic [7:0] in_s2,
  input  logic [7:0] in_s3,
  input  logic       in_errors,
  input  logic       in_resync,
  output logic       out_valid,
  output logic       out_fix,
  output logic       out_uncorr,
  output logic       out_resync,
  output logic [7:0] out_l0,
  output logic [7:0] out_l1,
  output logic [7:0] out_l2,
  output logic [7:0] out_a,
  output logic [7:0] out_b
);

  // multiplication by a constant as a bit matrix, row j in bits 8j+7:8j
  function automatic logic [63:0] square_matrix();
    logic [63:0] matrix;
    logic [7:0]  column;
    matrix = '0;
    for (int i = 0; i < 8; i++) begin
      column = gf_product(8'(1 << i), 8'(1 << i));
      for (int j = 0; j < 8; j++) begin
        matrix[8*j+i] = column[j];
      end
    end
    return matrix;
  endfunction

  // bit 8i+k of mask j is set when a[i] b[k] adds into product bit j
  function automatic logic [7:0][63:0] product_masks();
    logic [7:0][63:0] masks;
    logic [7:0]       partial;
    masks = '0;
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 8; k++) begin
        partial = gf_product(8'(1 << i), 8'(1 << k));
        for (int j = 0; j < 8; j++) begin
          masks[j][8*i+k] = partial[j];
        end
      end
    end
    return masks;
  endfunction

  function automatic logic [7:0] trace_mask();
    logic [7:0] mask;
    logic [7:0] power;
    logic [7:0] sum;
    for (int i = 0; i < 8; i++) begin
      power = 8'(1 << i);
      sum = 8'h00;
      for (int k = 0; k < 8; k++) begin
        sum = sum ^ power;
        power = gf_product(power, power);
      end
      mask[i] = sum[0];
    end
    return mask;
  endfunction

  // inverse by table, built from the powers of alpha; 0 maps to 0
  function automatic logic [255:0][7:0] inverse_table();
    logic [255:0][7:0] table_value;
    logic [7:0]        value;
    logic [7:0]        inverse;
    table_value = '0;
    value = 8'h01;
    inverse = 8'h01;
    for (int k = 0; k < 255; k++) begin
      table_value[value] = inverse;
      value = gf_product(value, 8'h02);
      inverse = gf_product(inverse, 8'h8E);
    end
    return table_value;
  endfunction

  localparam logic [7:0][63:0]  PRODUCT_MASK = product_masks();
  localparam logic [63:0]       SQUARE = square_matrix();
  localparam logic [7:0]        TRACE = trace_mask();
  localparam logic [255:0][7:0] INVERSE = inverse_table();

  function automatic logic [7:0] multiply(input logic [7:0] a, input logic [7:0] b);
    logic [63:0] partial;
    logic [7:0]  product;
    for (int i = 0; i < 8; i++) begin
      partial[8*i +: 8] = b & {8{a[i]}};
    end
    for (int j = 0; j < 8; j++) begin
      product[j] = ^(partial & PRODUCT_MASK[j]);
    end
    return product;
  endfunction

  // locator roots at alpha^1 to alpha^5 are the five positions that shortening removed
  localparam logic [4:0][63:0] EXCLUDED1 = {
    constant_matrix(alpha_power(5)),
    constant_matrix(alpha_power(4)),
    constant_matrix(alpha_power(3)),
    constant_matrix(alpha_power(2)),
    constant_matrix(alpha_power(1))
  };
  localparam logic [4:0][63:0] EXCLUDED2 = {
    constant_matrix(alpha_power(10)),
    constant_matrix(alpha_power(8)),
    constant_matrix(alpha_power(6)),
    constant_matrix(alpha_power(4)),
    constant_matrix(alpha_power(2))
  };

  // stage 1: determinant and the numerators of sigma1 and sigma2
  logic       gclk1;
  logic       stage1_valid;
  logic       stage1_errors;
  logic       stage1_resync;
  logic [7:0] stage1_s0;
  logic [7:0] stage1_s1;
  logic [7:0] stage1_det;
  logic [7:0] stage1_n1;
  logic [7:0] stage1_n2;

  cyl_clkgate u_gate1 (
    .clk     (clk),
    .enable  (in_valid & in_errors),
    .scan_en (scan_en),
    .gclk    (gclk1)
  );

  always_ff @(posedge gclk1 or negedge rst_n) begin
    if (!rst_n) begin
      stage1_s0  <= '0;
      stage1_s1  <= '0;
      stage1_det <= '0;
      stage1_n1  <= '0;
      stage1_n2  <= '0;
    end else begin
      stage1_s0  <= in_s0;
      stage1_s1  <= in_s1;
      stage1_det <= times_matrix(in_s1, SQUARE) ^ multiply(in_s0, in_s2);
      stage1_n1  <= multiply(in_s1, in_s2) ^ multiply(in_s0, in_s3);
      stage1_n2  <= times_matrix(in_s2, SQUARE) ^ multiply(in_s1, in_s3);
    end
  end

  // stage 2: inverse of the sigma1 numerator, Forney products, locator choice
  logic       gclk2;
  logic       two_errors;
  logic       stage2_valid;
  logic       stage2_errors;
  logic       stage2_resync;
  logic       stage2_two_errors;
  logic       stage2_locator_ok;
  logic [7:0] stage2_inverse;
  logic [7:0] stage2_p0;
  logic [7:0] stage2_p1;
  logic [7:0] stage2_p2;
  logic [7:0] stage2_s0;
  logic [7:0] stage2_l0;
  logic [7:0] stage2_l1;
  logic [7:0] stage2_l2;

  assign two_errors = stage1_det != 8'h00;

  cyl_clkgate u_gate2 (
    .clk     (clk),
    .enable  (stage1_valid & stage1_errors),
    .scan_en (scan_en),
    .gclk    (gclk2)
  );

  // one error: det = 0, n2 = 0 (s2^2 = s1 s3), locator s0 + s1 x
  // two errors: det, n1 and n2 nonzero, locator det + n1 x + n2 x^2
  always_ff @(posedge gclk2 or negedge rst_n) begin
    if (!rst_n) begin
      stage2_two_errors <= 1'b0;
      stage2_locator_ok <= 1'b0;
      stage2_inverse    <= '0;
      stage2_p0         <= '0;
      stage2_p1         <= '0;
      stage2_p2         <= '0;
      stage2_s0         <= '0;
      stage2_l0         <= '0;
      stage2_l1         <= '0;
      stage2_l2         <= '0;
    end else begin
      stage2_two_errors <= two_errors;
      if (two_errors) begin
        stage2_locator_ok <= stage1_n1 != 8'h00 && stage1_n2 != 8'h00;
      end else begin
        stage2_locator_ok <= stage1_n2 == 8'h00 && stage1_s0 != 8'h00 && stage1_s1 != 8'h00;
      end
      stage2_inverse <= INVERSE[stage1_n1];
      stage2_p0      <= multiply(stage1_s0, stage1_det);
      stage2_p1      <= multiply(stage1_s1, stage1_det);
      stage2_p2      <= multiply(stage1_n2, stage1_det);
      stage2_s0      <= stage1_s0;
      stage2_l0      <= two_errors ? stage1_det : stage1_s0;
      stage2_l1      <= two_errors ? stage1_n1 : stage1_s1;
      stage2_l2      <= two_errors ? stage1_n2 : 8'h00;
    end
  end

  // stage 3: Forney coefficients, trace argument, removed positions
  // error value at locator X: a X + b
  logic       gclk3;
  logic       stage3_valid;
  logic       stage3_errors;
  logic       stage3_resync;
  logic       stage3_two_errors;
  logic       stage3_locator_ok;
  logic       stage3_excluded;
  logic [7:0] stage3_c;
  logic [7:0] inverse_squared;
  logic [4:0] excluded_root;

  assign inverse_squared = times_matrix(stage2_inverse, SQUARE);

  for (genvar m = 0; m < 5; m++) begin : g_excluded
    logic [7:0] locator_value;
    assign locator_value = stage2_l0 ^ times_matrix(stage2_l1, EXCLUDED1[m]) ^ times_matrix(stage2_l2, EXCLUDED2[m]);
    assign excluded_root[m] = locator_value == 8'h00;
  end

  cyl_clkgate u_gate3 (
    .clk     (clk),
    .enable  (stage2_valid & stage2_errors),
    .scan_en (scan_en),
    .gclk    (gclk3)
  );

  always_ff @(posedge gclk3 or negedge rst_n) begin
    if (!rst_n) begin
      stage3_two_errors <= 1'b0;
      stage3_locator_ok <= 1'b0;
      stage3_excluded   <= 1'b0;
      stage3_c          <= '0;
      out_a             <= '0;
      out_b             <= '0;
      out_l0            <= '0;
      out_l1            <= '0;
      out_l2            <= '0;
    end else begin
      stage3_two_errors <= stage2_two_errors;
      stage3_locator_ok <= stage2_locator_ok;
      stage3_excluded   <= |excluded_root;
      stage3_c          <= multiply(stage2_p2, inverse_squared);
      if (stage2_two_errors) begin
        out_a <= multiply(stage2_p0, stage2_inverse);
        out_b <= multiply(stage2_p1, stage2_inverse) ^ stage2_s0;
      end else begin
        out_a <= 8'h00;
        out_b <= stage2_s0;
      end
      out_l0 <= stage2_l0;
      out_l1 <= stage2_l1;
      out_l2 <= stage2_l2;
    end
  end

  // stage 4: two distinct roots exist when the trace of det n2 / n1^2 is 0
  logic correctable;

  always_comb begin
    if (stage3_two_errors) begin
      correctable = stage3_locator_ok && !stage3_excluded && !(^(stage3_c & TRACE));
    end else begin
      correctable = stage3_locator_ok && !stage3_excluded;
    end
  end

  // codeword tags, clocked every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid  <= 1'b0;
      stage1_errors <= 1'b0;
      stage1_resync <= 1'b0;
      stage2_valid  <= 1'b0;
      stage2_errors <= 1'b0;
      stage2_resync <= 1'b0;
      stage3_valid  <= 1'b0;
      stage3_errors <= 1'b0;
      stage3_resync <= 1'b0;
      out_valid     <= 1'b0;
      out_fix       <= 1'b0;
      out_uncorr    <= 1'b0;
      out_resync    <= 1'b0;
    end else begin
      stage1_valid  <= in_valid;
      stage1_errors <= in_errors;
      stage1_resync <= in_resync;
      stage2_valid  <= stage1_valid;
      stage2_errors <= stage1_errors;
      stage2_resync <= stage1_resync;
      stage3_valid  <= stage2_valid;
      stage3_errors <= stage2_errors;
      stage3_resync <= stage2_resync;
      out_valid     <= stage3_valid;
      out_fix       <= stage3_valid && stage3_errors && correctable;
      out_uncorr    <= stage3_valid && stage3_errors && !correctable;
      out_resync    <= stage3_valid && stage3_resync;
    end
  end

endmodule
