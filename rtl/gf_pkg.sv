package gf_pkg;

  localparam int GF_WIDTH = 10;
  localparam int GF_ORDER = 1023;
  localparam logic [10:0] GF_POLY = 11'h409;

  typedef logic [GF_WIDTH-1:0] gf_t;

  // carry-less product, then reduction by x^10 + x^3 + 1
  function automatic gf_t gf_mul(input gf_t a, input gf_t b);
    logic [18:0] product;
    product = '0;
    for (int i = 0; i < GF_WIDTH; i++) begin
      if (b[i]) begin
        product = product ^ (19'(a) << i);
      end
    end
    for (int i = 18; i >= GF_WIDTH; i--) begin
      if (product[i]) begin
        product = product ^ (19'(GF_POLY) << (i - GF_WIDTH));
      end
    end
    return product[GF_WIDTH-1:0];
  endfunction

  function automatic gf_t gf_square(input gf_t a);
    return gf_mul(a, a);
  endfunction

  function automatic gf_t gf_alpha_pow(input int exponent);
    gf_t value;
    int reduced;
    reduced = exponent % GF_ORDER;
    if (reduced < 0) begin
      reduced = reduced + GF_ORDER;
    end
    value = 10'h001;
    for (int i = 0; i < reduced; i++) begin
      value = gf_mul(value, 10'h002);
    end
    return value;
  endfunction

  // multiply by a constant; synthesis folds it to an xor network
  function automatic gf_t gf_mul_const(input gf_t a, input gf_t constant);
    return gf_mul(a, constant);
  endfunction

endpackage
