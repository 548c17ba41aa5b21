// GF(2^8) arithmetic on x^8 + x^4 + x^3 + x^2 + 1 for both levels.
package gf256_pkg;

  localparam logic [8:0] GF_POLY = 9'h11D;
  localparam int FIRST_ROOT = 247;

  // product of two field elements
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] acc;
    logic [7:0] shifted;
    acc = 8'h00;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index])
        acc = acc ^ shifted;
      shifted = shifted[7] ? ((shifted << 1) ^ GF_POLY[7:0]) : (shifted << 1);
    end
    return acc;
  endfunction

  // alpha^e, for constant exponents
  function automatic logic [7:0] gf_pow_const(input int exponent);
    logic [7:0] value;
    int reduced;
    reduced = exponent % 255;
    if (reduced < 0)
      reduced = reduced + 255;
    value = 8'h01;
    for (int step = 0; step < reduced; step++)
      value = gf_mul(value, 8'h02);
    return value;
  endfunction

  // inverse of a constant element, zero maps to zero
  function automatic logic [7:0] gf_inv_const(input logic [7:0] a);
    logic [7:0] result;
    result = 8'h00;
    for (int candidate = 1; candidate < 256; candidate++)
      if (gf_mul(a, 8'(candidate)) == 8'h01)
        result = 8'(candidate);
    return result;
  endfunction

  // inverse as a table, zero maps to zero
  function automatic logic [7:0] gf_inv(input logic [7:0] a);
    logic [7:0] result;
    result = 8'h00;
    for (int value = 1; value < 256; value++)
      if (a == 8'(value))
        result = gf_inv_const(8'(value));
    return result;
  endfunction

  // syndrome change of one correction: dS_i = v * alpha^(e * (i + 247))
  function automatic logic [63:0] syndrome_delta(input logic [7:0] exponent, input logic [7:0] value);
    logic [63:0] delta;
    logic [7:0] power;
    delta = '0;
    for (int index = 0; index < 8; index++) begin
      power = 8'h00;
      for (int e = 0; e < 192; e++)
        if (exponent == 8'(e))
          power = gf_pow_const(e * (index + FIRST_ROOT));
      delta[8*index +: 8] = gf_mul(power, value);
    end
    return delta;
  endfunction

  // inverse table built once from the powers of alpha, zero maps to zero
  function automatic logic [2047:0] gf_inv_table_build();
    logic [2047:0] table_bits;
    logic [2047:0] powers;
    logic [7:0] value;
    value = 8'h01;
    powers = '0;
    for (int exponent = 0; exponent < 255; exponent++) begin
      powers[8*exponent +: 8] = value;
      value = value[7] ? ((value << 1) ^ GF_POLY[7:0]) : (value << 1);
    end
    table_bits = '0;
    for (int exponent = 0; exponent < 255; exponent++)
      table_bits[8*powers[8*exponent +: 8] +: 8] = powers[8*((255 - exponent) % 255) +: 8];
    return table_bits;
  endfunction

  localparam logic [2047:0] GF_INV_TABLE = gf_inv_table_build();

  // inverse as a 256-entry lookup for datapath use, zero maps to zero
  function automatic logic [7:0] gf_inv_lookup(input logic [7:0] a);
    return GF_INV_TABLE[8*a +: 8];
  endfunction

  // product by alpha
  function automatic logic [7:0] gf_xtime(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? GF_POLY[7:0] : 8'h00);
  endfunction

  // same product as gf_mul, unrolled so that the simulator needs no loop
  function automatic logic [7:0] gf_mul_unrolled(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    logic [7:0] a4;
    logic [7:0] a5;
    logic [7:0] a6;
    logic [7:0] a7;
    a1 = gf_xtime(a);
    a2 = gf_xtime(a1);
    a3 = gf_xtime(a2);
    a4 = gf_xtime(a3);
    a5 = gf_xtime(a4);
    a6 = gf_xtime(a5);
    a7 = gf_xtime(a6);
    return ({8{b[0]}} & a) ^ ({8{b[1]}} & a1) ^ ({8{b[2]}} & a2) ^ ({8{b[3]}} & a3)
         ^ ({8{b[4]}} & a4) ^ ({8{b[5]}} & a5) ^ ({8{b[6]}} & a6) ^ ({8{b[7]}} & a7);
  endfunction

endpackage
