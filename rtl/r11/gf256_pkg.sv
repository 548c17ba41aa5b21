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

  // SQUARING
  // Squaring is linear over GF(2), so each input bit adds a fixed column.
  function automatic logic [7:0][7:0] square_columns_build();
    logic [7:0][7:0] columns;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      columns[bit_index] = gf_pow_const(2 * bit_index);
    return columns;
  endfunction

  localparam logic [7:0][7:0] GF_SQUARE_COLUMNS = square_columns_build();

  function automatic logic [7:0] gf_square(input logic [7:0] a);
    logic [7:0] result;
    result = 8'h00;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      result = result ^ ({8{a[bit_index]}} & GF_SQUARE_COLUMNS[bit_index]);
    return result;
  endfunction

  // COMPOSITE FIELD GF((2^4)^2)
  // GF(16) on x^4 + x + 1, and the pair (high, low) stands for high*y + low
  // with y^2 = y + TOWER_LAMBDA.
  localparam logic [3:0] TOWER_LAMBDA = 4'h8;

  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] wide;
    wide = '0;
    for (int bit_index = 0; bit_index < 4; bit_index++)
      if (b[bit_index])
        wide = wide ^ (7'(a) << bit_index);
    for (int bit_index = 6; bit_index >= 4; bit_index--)
      if (wide[bit_index])
        wide = wide ^ (7'h13 << (bit_index - 4));
    return wide[3:0];
  endfunction

  function automatic logic [3:0] gf16_square(input logic [3:0] a);
    return {a[3], a[3] ^ a[1], a[2], a[2] ^ a[0]};
  endfunction

  // a^14, zero maps to zero
  function automatic logic [3:0] gf16_inv(input logic [3:0] a);
    logic [3:0] a2;
    logic [3:0] a4;
    a2 = gf16_square(a);
    a4 = gf16_square(a2);
    return gf16_mul(gf16_mul(a2, a4), gf16_square(a4));
  endfunction

  function automatic logic [7:0] tower_mul(input logic [7:0] a, input logic [7:0] b);
    logic [3:0] high;
    high = gf16_mul(a[7:4], b[7:4]);
    return {high ^ gf16_mul(a[7:4], b[3:0]) ^ gf16_mul(a[3:0], b[7:4]),
            gf16_mul(high, TOWER_LAMBDA) ^ gf16_mul(a[3:0], b[3:0])};
  endfunction

  // Column i is beta^i, where beta is the first root of GF_POLY in the
  // composite field, so the map keeps sums and products.
  function automatic logic [7:0][7:0] to_tower_build();
    logic [7:0][7:0] columns;
    logic [8:0][7:0] powers;
    logic [7:0]      value;
    logic            found;
    columns = '0;
    found = 1'b0;
    for (int candidate = 2; candidate < 256; candidate++) begin
      powers[0] = 8'h01;
      for (int power = 1; power < 9; power++)
        powers[power] = tower_mul(powers[power - 1], 8'(candidate));
      value = 8'h00;
      for (int power = 0; power < 9; power++)
        if (GF_POLY[power])
          value = value ^ powers[power];
      if (!found && value == 8'h00) begin
        found = 1'b1;
        for (int power = 0; power < 8; power++)
          columns[power] = powers[power];
      end
    end
    return columns;
  endfunction

  localparam logic [7:0][7:0] TO_TOWER = to_tower_build();

  function automatic logic [7:0] linear_map(input logic [7:0][7:0] columns, input logic [7:0] a);
    logic [7:0] result;
    result = 8'h00;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      result = result ^ ({8{a[bit_index]}} & columns[bit_index]);
    return result;
  endfunction

  // column j is the element that maps to bit j of the composite field
  function automatic logic [7:0][7:0] from_tower_build();
    logic [7:0][7:0] columns;
    logic [7:0]      image;
    columns = '0;
    for (int value = 1; value < 256; value++) begin
      image = linear_map(TO_TOWER, 8'(value));
      for (int bit_index = 0; bit_index < 8; bit_index++)
        if (image == 8'h01 << bit_index)
          columns[bit_index] = 8'(value);
    end
    return columns;
  endfunction

  localparam logic [7:0][7:0] FROM_TOWER = from_tower_build();

  // inverse through the composite field, zero maps to zero
  function automatic logic [7:0] gf_inv_composite(input logic [7:0] a);
    logic [7:0] tower;
    logic [3:0] norm;
    logic [3:0] norm_inverse;
    tower = linear_map(TO_TOWER, a);
    norm = gf16_mul(gf16_square(tower[7:4]), TOWER_LAMBDA) ^ gf16_mul(tower[7:4], tower[3:0])
         ^ gf16_square(tower[3:0]);
    norm_inverse = gf16_inv(norm);
    return linear_map(FROM_TOWER, {gf16_mul(tower[7:4], norm_inverse),
                                   gf16_mul(tower[7:4] ^ tower[3:0], norm_inverse)});
  endfunction

endpackage
