package gf256_pkg;

  typedef logic [7:0] gf_t;
  typedef logic [7:0][7:0] gf_matrix_t;
  typedef logic [7:0][63:0] gf_product_matrix_t;

  localparam gf_t REDUCTION = 8'h1D;

  function automatic gf_t gf_xtime(gf_t a);
    return {a[6:0], 1'b0} ^ (a[7] ? REDUCTION : 8'h00);
  endfunction

  // alpha to any power
  function automatic gf_t alpha_power(int power);
    gf_t value;
    int exponent;
    exponent = power % 255;
    if (exponent < 0)
      exponent = exponent + 255;
    value = 8'h01;
    for (int i = 0; i < exponent; i++)
      value = gf_xtime(value);
    return value;
  endfunction

  // product terms by output bit
  function automatic gf_product_matrix_t product_matrix();
    gf_product_matrix_t rows;
    gf_t column;
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 8; j++) begin
        column = alpha_power(i + j);
        for (int m = 0; m < 8; m++)
          rows[m][8 * i + j] = column[m];
      end
    return rows;
  endfunction

  localparam gf_product_matrix_t PRODUCT_MATRIX = product_matrix();

  // flat, so that each output bit is one XOR tree
  function automatic gf_t gf_mul(gf_t a, gf_t b);
    logic [63:0] terms;
    gf_t product;
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 8; j++)
        terms[8 * i + j] = a[i] & b[j];
    for (int m = 0; m < 8; m++)
      product[m] = ^(terms & PRODUCT_MATRIX[m]);
    return product;
  endfunction

  // constant multiplier as a matrix
  function automatic gf_matrix_t multiplier_matrix(gf_t constant);
    gf_matrix_t rows;
    gf_t column;
    column = constant;
    for (int j = 0; j < 8; j++) begin
      for (int m = 0; m < 8; m++)
        rows[m][j] = column[m];
      column = gf_xtime(column);
    end
    return rows;
  endfunction

  // a^(2^k) as a matrix
  function automatic gf_matrix_t frobenius_matrix(int k);
    gf_matrix_t rows;
    gf_t column;
    for (int j = 0; j < 8; j++) begin
      column = alpha_power(j * (1 << k));
      for (int m = 0; m < 8; m++)
        rows[m][j] = column[m];
    end
    return rows;
  endfunction

  function automatic gf_t gf_linear(gf_t a, gf_matrix_t rows);
    gf_t result;
    for (int m = 0; m < 8; m++)
      result[m] = ^(a & rows[m]);
    return result;
  endfunction

endpackage
