// GF(2^7) arithmetic and tables of the row code, field polynomial x^7 + x^3 + 1
package gcd_gf7_pkg;

  // Tables are flat vectors with entry e at [7e+6:7e], because Icarus takes
  // no packed array parameters.
  localparam logic [7:0] FIELD_POLYNOMIAL = 8'h89;

  typedef logic [895:0] table_t;
  typedef logic [48:0] matrix_t;
  typedef logic [888:0] powers_t;

  // Powers of alpha for the table builders. Every builder makes its own
  // copy, because Verilator evaluates a package constant again at each use
  // inside a constant function.
  function automatic powers_t alpha_powers();
    powers_t power;
    logic [7:0] shifted;
    power[6:0] = 7'd1;
    for (int j = 1; j < 127; j++) begin
      shifted = {power[7 * (j - 1) +: 7], 1'b0};
      if (shifted[7]) begin
        shifted = shifted ^ FIELD_POLYNOMIAL;
      end
      power[7 * j +: 7] = shifted[6:0];
    end
    return power;
  endfunction

  function automatic table_t log_table();
    powers_t power;
    table_t log;
    power = alpha_powers();
    log[6:0] = 7'd0;
    for (int j = 0; j < 127; j++) begin
      log[7 * power[7 * j +: 7] +: 7] = 7'(j);
    end
    return log;
  endfunction

  // entry i + j is alpha^(i + j), the reduced value of x^i * x^j
  function automatic logic [90:0] product_reduction();
    powers_t power;
    power = alpha_powers();
    return power[90:0];
  endfunction

  localparam logic [90:0] PRODUCT_REDUCTION = product_reduction();

  // Each product bit is one XOR reduction over its partial products, so that
  // synthesis starts from a balanced tree rather than a shift-and-reduce chain.
  function automatic logic [6:0] gf7_multiply(input logic [6:0] a, input logic [6:0] b);
    logic [6:0] result;
    logic [48:0] terms;
    for (int m = 0; m < 7; m++) begin
      for (int i = 0; i < 7; i++) begin
        for (int j = 0; j < 7; j++) begin
          terms[7 * i + j] = a[i] & b[j] & PRODUCT_REDUCTION[7 * (i + j) + m];
        end
      end
      result[m] = ^terms;
    end
    return result;
  endfunction

  // linear maps, column i is the image of alpha^i
  function automatic matrix_t power_matrix(input int exponent);
    powers_t power;
    matrix_t columns;
    power = alpha_powers();
    for (int i = 0; i < 7; i++) begin
      columns[7 * i +: 7] = power[7 * ((i * exponent) % 127) +: 7];
    end
    return columns;
  endfunction

  function automatic logic [6:0] gf7_linear(input matrix_t columns, input logic [6:0] a);
    logic [6:0] result;
    logic [6:0] terms;
    for (int m = 0; m < 7; m++) begin
      for (int i = 0; i < 7; i++) begin
        terms[i] = a[i] & columns[7 * i + m];
      end
      result[m] = ^terms;
    end
    return result;
  endfunction

  localparam matrix_t SQUARE = power_matrix(2);
  localparam matrix_t FOURTH_POWER = power_matrix(4);

  function automatic logic [6:0] gf7_square(input logic [6:0] a);
    return gf7_linear(SQUARE, a);
  endfunction

  function automatic logic [6:0] gf7_fourth_power(input logic [6:0] a);
    return gf7_linear(FOURTH_POWER, a);
  endfunction

  // lookup tables indexed by the element, zero maps to zero
  function automatic table_t power_table(input int exponent);
    powers_t power;
    table_t entries;
    power = alpha_powers();
    entries[6:0] = 7'd0;
    for (int j = 0; j < 127; j++) begin
      entries[7 * power[7 * j +: 7] +: 7] = power[7 * ((j * exponent) % 127) +: 7];
    end
    return entries;
  endfunction

  // Table reads are written as a tree of 2:1 multiplexers, because an
  // indexed read of a constant array becomes a ROM in synthesis, and the
  // ROM's output register is then copied rather than shared.
  function automatic logic [6:0] gf7_lookup(input table_t entries, input logic [6:0] index);
    table_t level;
    level = entries;
    for (int b = 0; b < 7; b++) begin
      for (int i = 0; i < (64 >> b); i++) begin
        level[7 * i +: 7] = index[b] ? level[7 * (2 * i + 1) +: 7] : level[7 * (2 * i) +: 7];
      end
    end
    return level[6:0];
  endfunction

  // Exponents are taken modulo 127, so 85 is the cube root and 124 the
  // inverse cube. The log of 0 reads as 0.
  localparam table_t LOG = log_table();
  localparam table_t CUBE_ROOT = power_table(85);
  localparam table_t INVERSE_CUBE = power_table(124);

  // x-check masks: bit m - 1 of alpha^(9 * j) for the locator alpha^j
  localparam table_t NINTH_POWER = power_table(9);

  // Roots of z^3 + z + k, indexed by k^2. Column 2 is the number of roots.
  // For the 21 values with three roots, columns 0 and 1 hold two of them
  // times k^(-1/3), where 42 is the exponent of k^(-1/3). Other entries are
  // zero. The root z = 1 gives k = 0 and is left out, since k is never 0
  // here.
  function automatic table_t cubic_table(input int column);
    powers_t power;
    table_t log;
    table_t entries;
    logic [255:0] count;
    logic [255:0] seen;
    logic [6:0] k;
    int index;
    power = alpha_powers();
    log = log_table();
    entries = '0;
    count = '0;
    seen = '0;
    for (int j = 1; j < 127; j++) begin
      k = power[7 * j +: 7] ^ power[7 * ((3 * j) % 127) +: 7];
      index = int'(power[7 * ((2 * log[7 * k +: 7]) % 127) +: 7]);
      count[2 * index +: 2] = count[2 * index +: 2] + 2'd1;
    end
    for (int j = 1; j < 127; j++) begin
      k = power[7 * j +: 7] ^ power[7 * ((3 * j) % 127) +: 7];
      index = int'(power[7 * ((2 * log[7 * k +: 7]) % 127) +: 7]);
      if (column == 2) begin
        entries[7 * index +: 7] = 7'(count[2 * index +: 2]);
      end else if (count[2 * index +: 2] == 2'd3) begin
        if (seen[2 * index +: 2] == 2'(column)) begin
          entries[7 * index +: 7] = power[7 * ((j + 42 * log[7 * k +: 7]) % 127) +: 7];
        end
        seen[2 * index +: 2] = seen[2 * index +: 2] + 2'd1;
      end
    end
    return entries;
  endfunction

  localparam table_t CUBIC_FIRST = cubic_table(0);
  localparam table_t CUBIC_SECOND = cubic_table(1);
  localparam table_t CUBIC_COUNT = cubic_table(2);

endpackage
