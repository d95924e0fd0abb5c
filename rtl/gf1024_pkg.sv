package gf1024_pkg;

  typedef logic [9:0] gf_t;
  typedef logic [9:0][9:0] gf_matrix_t;

  localparam logic [9:0] REDUCTION = 10'h009;
  localparam gf_t ALPHA = 10'h002;

  function automatic gf_t gf_mul(gf_t a, gf_t b);
    gf_t product;
    gf_t shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 10; i++) begin
      if (b[i])
        product = product ^ shifted;
      shifted = {shifted[8:0], 1'b0} ^ (shifted[9] ? REDUCTION : 10'h000);
    end
    return product;
  endfunction

  // coefficient of x^power in (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3)
  function automatic gf_t generator_coefficient(int power);
    logic [4:0][9:0] coefficient;
    gf_t root;
    coefficient = '0;
    coefficient[0] = 10'h001;
    root = 10'h001;
    for (int i = 0; i < 4; i++) begin
      for (int j = 4; j > 0; j--)
        coefficient[j] = coefficient[j - 1] ^ gf_mul(coefficient[j], root);
      coefficient[0] = gf_mul(coefficient[0], root);
      root = gf_mul(root, ALPHA);
    end
    return coefficient[power];
  endfunction

  // row i selects the input bits whose sum is bit i of the product
  function automatic gf_matrix_t multiplier_matrix(gf_t constant);
    gf_matrix_t rows;
    gf_t column;
    column = constant;
    for (int j = 0; j < 10; j++) begin
      for (int i = 0; i < 10; i++)
        rows[i][j] = column[i];
      column = gf_mul(column, ALPHA);
    end
    return rows;
  endfunction

  function automatic gf_t gf_mul_matrix(gf_t x, gf_matrix_t rows);
    gf_t product;
    for (int i = 0; i < 10; i++)
      product[i] = ^(x & rows[i]);
    return product;
  endfunction

endpackage
