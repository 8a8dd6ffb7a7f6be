package cyl_gf_pkg;

  // field arithmetic, x^8+x^4+x^3+x^2+1
  localparam logic [7:0] FIELD_POLY = 8'h1D;

  function automatic logic [7:0] gf_product(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? FIELD_POLY : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] alpha_power(input int power);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < power; i++) begin
      value = gf_product(value, 8'h02);
    end
    return value;
  endfunction

  // multiplication by a constant as a bit matrix, row j in bits 8j+7:8j
  function automatic logic [63:0] constant_matrix(input logic [7:0] constant);
    logic [63:0] matrix;
    logic [7:0]  column;
    matrix = '0;
    for (int i = 0; i < 8; i++) begin
      column = gf_product(constant, 8'(1 << i));
      for (int j = 0; j < 8; j++) begin
        matrix[8*j+i] = column[j];
      end
    end
    return matrix;
  endfunction

  function automatic logic [7:0] times_matrix(input logic [7:0] value, input logic [63:0] matrix);
    logic [7:0] product;
    for (int j = 0; j < 8; j++) begin
      product[j] = ^(value & matrix[8*j +: 8]);
    end
    return product;
  endfunction

endpackage
