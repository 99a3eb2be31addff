// Arithmetic over GF(2^8), x^8 + x^4 + x^3 + x^2 + 1, for the outer decoder
package gcd_outer_pkg;

  localparam logic [7:0] GF_REDUCTION = 8'h1D;

  // label store addresses: {1'b0, level, beat} for labels, scratch above 64
  localparam logic [2:0] SCRATCH_PAGE = 3'b100;

  function automatic logic [7:0] gf_times_x(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? GF_REDUCTION : 8'h00);
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product ^= shifted;
      end
      shifted = gf_times_x(shifted);
    end
    return product;
  endfunction

  // beta^exponent, exponent taken modulo 255; used for constants only
  function automatic logic [7:0] gf_power(input int exponent);
    logic [7:0] power;
    int count;
    count = exponent % 255;
    if (count < 0) begin
      count += 255;
    end
    power = 8'h01;
    for (int i = 0; i < count; i++) begin
      power = gf_times_x(power);
    end
    return power;
  endfunction

  // beta^row for a variable row, as a table
  function automatic logic [7:0] gf_row_locator(input logic [6:0] row);
    logic [7:0] power;
    logic [7:0] locator;
    power = 8'h01;
    locator = '0;
    for (int i = 0; i < 128; i++) begin
      if (row == 7'(i)) begin
        locator = power;
      end
      power = gf_times_x(power);
    end
    return locator;
  endfunction

  // A product whose first operand is shared by many multipliers is split in
  // two: the table of operand * x^i is formed once and broadcast, and each
  // multiplier keeps only the AND-XOR array.
  function automatic logic [63:0] gf_table(input logic [7:0] operand);
    logic [63:0] table_bits;
    logic [7:0] shifted;
    shifted = operand;
    for (int i = 0; i < 8; i++) begin
      table_bits[8*i +: 8] = shifted;
      shifted = gf_times_x(shifted);
    end
    return table_bits;
  endfunction

  function automatic logic [7:0] gf_multiply_table(input logic [63:0] table_bits, input logic [7:0] value);
    logic [7:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      if (value[i]) begin
        product ^= table_bits[8*i +: 8];
      end
    end
    return product;
  endfunction

endpackage
