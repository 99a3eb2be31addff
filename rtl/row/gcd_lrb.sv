// Row syndromes and least reliable positions of one row, four steps a row.
// The finder takes one position a step, the least reliable of those left in
// (magnitude, position) order, and the next step turns it into the syndrome
// terms, x-mask bits and weight that the lanes add for a flip there. The
// syndromes of the hard decision are summed a quarter row a step, highest
// quarter first (Horner), one phase behind the finder. Both finish in the
// phase-0 step of the next period, when the row control takes the outputs.
module gcd_lrb (
  input  logic clk,
  input  logic scan_en,

  input  logic step,
  input  logic [1:0] phase,
  input  logic magnitude_load,

  input  logic [127:0] hard,
  input  logic [127:0] magnitude_low,
  input  logic [127:0] magnitude_high,
  input  logic [31:0] weight,

  output logic [6:0] syndrome1,
  output logic [6:0] syndrome3,
  output logic [6:0] syndrome5,
  output logic [6:0] syndrome7,
  output logic [2:0] x_checks,
  output logic parity,

  output logic [27:0] lrb_position,
  output logic [27:0] lrb_c1,
  output logic [27:0] lrb_c3,
  output logic [27:0] lrb_c5,
  output logic [27:0] lrb_c7,
  output logic [11:0] lrb_cx,
  output logic [31:0] lrb_weight
);

  // flat tables, entry e at [7e+6:7e]
  typedef logic [895:0] position_table_t;
  typedef logic [223:0] quarter_table_t;
  typedef logic [48:0] matrix_t;

  // GF(2^7) with x^7 + x^3 + 1, for the constant tables
  function automatic logic [6:0] alpha_power(input int exponent);
    logic [6:0] value;
    value = 7'd1;
    for (int i = 0; i < exponent % 127; i++) begin
      value = {value[5:0], 1'b0} ^ (value[6] ? 7'h09 : 7'h00);
    end
    return value;
  endfunction

  function automatic logic [6:0] linear_map(input matrix_t columns, input logic [6:0] value);
    logic [6:0] result;
    result = '0;
    for (int i = 0; i < 7; i++) begin
      result = result ^ (value[i] ? columns[7 * i +: 7] : 7'd0);
    end
    return result;
  endfunction

  // alpha^(power * j) by position, zero at the parity position
  function automatic position_table_t position_table(input int power);
    position_table_t entries;
    for (int j = 0; j < 127; j++) begin
      entries[7 * j +: 7] = alpha_power(power * j);
    end
    entries[895:889] = '0;
    return entries;
  endfunction

  // alpha^(power * i) for the 32 positions of a quarter
  function automatic quarter_table_t quarter_table(input int power);
    quarter_table_t entries;
    for (int i = 0; i < 32; i++) begin
      entries[7 * i +: 7] = alpha_power(power * i);
    end
    return entries;
  endfunction

  // multiplication by alpha^shift, column i is the image of alpha^i
  function automatic matrix_t shift_matrix(input int shift);
    matrix_t columns;
    for (int i = 0; i < 7; i++) begin
      columns[7 * i +: 7] = alpha_power(i + shift);
    end
    return columns;
  endfunction

  function automatic logic [6:0] quarter_sum(input quarter_table_t entries, input logic [31:0] bits);
    logic [6:0] result;
    logic [31:0] terms;
    for (int b = 0; b < 7; b++) begin
      for (int i = 0; i < 32; i++) begin
        terms[i] = bits[i] & entries[7 * i + b];
      end
      result[b] = ^terms;
    end
    return result;
  endfunction

  // lowest set bit, one-hot
  function automatic logic [15:0] first_of_16(input logic [15:0] bits);
    logic [15:0] result;
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      result[i] = bits[i] & ~seen;
      seen = seen | bits[i];
    end
    return result;
  endfunction

  function automatic logic [7:0] first_of_8(input logic [7:0] bits);
    logic [7:0] result;
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      result[i] = bits[i] & ~seen;
      seen = seen | bits[i];
    end
    return result;
  endfunction

  localparam position_table_t TERM1 = position_table(1);
  localparam position_table_t TERM3 = position_table(3);
  localparam position_table_t TERM5 = position_table(5);
  localparam position_table_t TERM7 = position_table(7);
  localparam position_table_t TERM9 = position_table(9);

  localparam quarter_table_t QUARTER1 = quarter_table(1);
  localparam quarter_table_t QUARTER3 = quarter_table(3);
  localparam quarter_table_t QUARTER5 = quarter_table(5);
  localparam quarter_table_t QUARTER7 = quarter_table(7);
  localparam quarter_table_t QUARTER9 = quarter_table(9);

  localparam matrix_t HORNER1 = shift_matrix(32);
  localparam matrix_t HORNER3 = shift_matrix(96);
  localparam matrix_t HORNER5 = shift_matrix(160);
  localparam matrix_t HORNER7 = shift_matrix(224);
  localparam matrix_t HORNER9 = shift_matrix(288);

  // Finder

  logic [127:0] remaining;
  logic [3:0][127:0] candidate;
  logic [3:0][15:0] group_any;
  logic [3:0] class_any;
  logic [3:0] class_pick;
  logic [127:0] picked;
  logic [15:0] group_picked;
  logic [15:0] group_hot;
  logic [15:0][7:0] bit_hot;
  logic [127:0] hot;
  logic [7:0] bit_selected;
  logic [1:0] class_now;

  for (genvar v = 0; v < 4; v++) begin : g_class
    always_comb begin
      for (int j = 0; j < 128; j++) begin
        candidate[v][j] = remaining[j] & ({magnitude_high[j], magnitude_low[j]} == 2'(v));
      end
      for (int g = 0; g < 16; g++) begin
        group_any[v][g] = |candidate[v][8 * g +: 8];
      end
      class_any[v] = |group_any[v];
    end
  end

  assign class_pick[0] = class_any[0];
  assign class_pick[1] = class_any[1] & ~class_any[0];
  assign class_pick[2] = class_any[2] & ~class_any[1] & ~class_any[0];
  assign class_pick[3] = ~class_any[2] & ~class_any[1] & ~class_any[0];

  always_comb begin
    for (int j = 0; j < 128; j++) begin
      picked[j] = |(class_pick & {candidate[3][j], candidate[2][j], candidate[1][j], candidate[0][j]});
    end
    for (int g = 0; g < 16; g++) begin
      group_picked[g] = |(class_pick & {group_any[3][g], group_any[2][g], group_any[1][g], group_any[0][g]});
      bit_hot[g] = first_of_8(picked[8 * g +: 8]);
    end
  end

  assign group_hot = first_of_16(group_picked);

  always_comb begin
    bit_selected = '0;
    for (int g = 0; g < 16; g++) begin
      hot[8 * g +: 8] = bit_hot[g] & {8{group_hot[g]}};
      bit_selected = bit_selected | hot[8 * g +: 8];
    end
  end

  assign class_now = {class_pick[3] | class_pick[2], class_pick[3] | class_pick[1]};

  // A new row starts with every position left; the load comes with or after
  // the last step of the row before.
  logic remaining_clock;

  gcd_clock_gate u_remaining_gate (
    .clk(clk),
    .enable(magnitude_load | step),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(remaining_clock)
  );

  always_ff @(posedge remaining_clock) begin
    if (magnitude_load) begin
      remaining <= '1;
    end else begin
      remaining <= remaining & ~hot;
    end
  end

  // The position is encoded a step later, in the table stage, to keep the
  // finder step short.
  logic found_clock;
  logic [15:0] found_group;
  logic [7:0] found_bit;
  logic [1:0] found_class;
  logic [6:0] found_position;

  gcd_clock_gate u_found_gate (
    .clk(clk),
    .enable(step),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(found_clock)
  );

  always_ff @(posedge found_clock) begin
    found_group <= group_hot;
    found_bit <= bit_selected;
    found_class <= class_now;
  end

  always_comb begin
    found_position = '0;
    for (int g = 0; g < 16; g++) begin
      if (found_group[g]) begin
        found_position[6:3] = found_position[6:3] | 4'(g);
      end
    end
    for (int b = 0; b < 8; b++) begin
      if (found_bit[b]) begin
        found_position[2:0] = found_position[2:0] | 3'(b);
      end
    end
  end

  // Terms of the position found a step earlier

  typedef struct packed {
    logic [6:0] position;
    logic [6:0] c1;
    logic [6:0] c3;
    logic [6:0] c5;
    logic [6:0] c7;
    logic [2:0] cx;
    logic [7:0] weight;
  } lrb_entry_t;

  lrb_entry_t entry_now;
  lrb_entry_t [2:0] entry_held;

  assign entry_now.position = found_position;
  assign entry_now.c1 = TERM1[7 * found_position +: 7];
  assign entry_now.c3 = TERM3[7 * found_position +: 7];
  assign entry_now.c5 = TERM5[7 * found_position +: 7];
  assign entry_now.c7 = TERM7[7 * found_position +: 7];
  assign entry_now.cx = TERM9[7 * found_position +: 3];
  assign entry_now.weight = weight[8 * found_class +: 8];

  // LRB[0] to LRB[2] wait for LRB[3]
  for (genvar e = 0; e < 3; e++) begin : g_entry
    logic entry_clock;

    gcd_clock_gate u_entry_gate (
      .clk(clk),
      .enable(step & (phase == 2'(e + 1))),
      .rst_n(1'b1),
      .scan_en(scan_en),
      .clk_gated(entry_clock)
    );

    lrb_entry_t held;

    always_ff @(posedge entry_clock) begin
      held <= entry_now;
    end

    assign entry_held[e] = held;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lrb_entry_t entry;
      entry = (k == 3) ? entry_now : entry_held[k];
      lrb_position[7 * k +: 7] = entry.position;
      lrb_c1[7 * k +: 7] = entry.c1;
      lrb_c3[7 * k +: 7] = entry.c3;
      lrb_c5[7 * k +: 7] = entry.c5;
      lrb_c7[7 * k +: 7] = entry.c7;
      lrb_cx[3 * k +: 3] = entry.cx;
      lrb_weight[8 * k +: 8] = entry.weight;
    end
  end

  // Syndromes

  // Phase 1 takes quarter 3 (positions 96 to 127) and phase 0 quarter 0.
  logic [1:0] quarter;
  logic [31:0] quarter_bits;
  logic [31:0] syndrome_bits;
  logic [6:0] sum1;
  logic [6:0] sum3;
  logic [6:0] sum5;
  logic [6:0] sum7;
  logic [6:0] sum9;
  logic [6:0] total1;
  logic [6:0] total3;
  logic [6:0] total5;
  logic [6:0] total7;
  logic [6:0] total9;
  logic total_parity;
  logic [6:0] held1;
  logic [6:0] held3;
  logic [6:0] held5;
  logic [6:0] held7;
  logic [6:0] held9;
  logic held_parity;
  logic restart;

  assign quarter = 2'd0 - phase;
  assign quarter_bits = hard[32 * quarter +: 32];

  // Position 127 is the overall parity and takes no part in S or x.
  assign syndrome_bits = {quarter_bits[31] & (quarter != 2'd3), quarter_bits[30:0]};

  assign sum1 = quarter_sum(QUARTER1, syndrome_bits);
  assign sum3 = quarter_sum(QUARTER3, syndrome_bits);
  assign sum5 = quarter_sum(QUARTER5, syndrome_bits);
  assign sum7 = quarter_sum(QUARTER7, syndrome_bits);
  assign sum9 = quarter_sum(QUARTER9, syndrome_bits);

  assign restart = (phase == 2'd1);

  assign total1 = sum1 ^ (restart ? 7'd0 : linear_map(HORNER1, held1));
  assign total3 = sum3 ^ (restart ? 7'd0 : linear_map(HORNER3, held3));
  assign total5 = sum5 ^ (restart ? 7'd0 : linear_map(HORNER5, held5));
  assign total7 = sum7 ^ (restart ? 7'd0 : linear_map(HORNER7, held7));
  assign total9 = sum9 ^ (restart ? 7'd0 : linear_map(HORNER9, held9));
  assign total_parity = ^quarter_bits ^ (restart ? 1'b0 : held_parity);

  logic syndrome_clock;

  gcd_clock_gate u_syndrome_gate (
    .clk(clk),
    .enable(step & (phase != 2'd0)),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(syndrome_clock)
  );

  always_ff @(posedge syndrome_clock) begin
    held1 <= total1;
    held3 <= total3;
    held5 <= total5;
    held7 <= total7;
    held9 <= total9;
    held_parity <= total_parity;
  end

  // x_m is bit m - 1 of S9
  assign syndrome1 = total1;
  assign syndrome3 = total3;
  assign syndrome5 = total5;
  assign syndrome7 = total7;
  assign x_checks = total9[2:0];
  assign parity = total_parity;

endmodule
