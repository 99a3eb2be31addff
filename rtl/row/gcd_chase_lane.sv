// One Chase test pattern a cycle. The pattern's flips are applied to the
// error syndromes, and the error set of at most `level` positions is found
// in closed form: one error needs no solver, and two or three errors go
// through one locator cubic, normalized to z^3 + z + k and solved by a
// table of k. The candidate's validity, label and flip weights leave four
// cycles after issue. Each stage is clocked only when it takes a pattern.
module gcd_chase_lane
  import gcd_pkg::*;
  import gcd_gf7_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [7:0] in_tag,
  input  logic [1:0] in_ctx,
  input  logic [3:0] in_pattern,
  input  logic [1:0] in_level,
  input  logic [6:0] in_syn1,
  input  logic [6:0] in_syn3,
  input  logic [6:0] in_syn5,
  input  logic [6:0] in_syn7,
  input  logic [2:0] in_xres,
  input  logic in_par,
  input  logic [27:0] in_lrb_pos,
  input  logic [27:0] in_lrb_c1,
  input  logic [27:0] in_lrb_c3,
  input  logic [27:0] in_lrb_c5,
  input  logic [27:0] in_lrb_c7,
  input  logic [11:0] in_lrb_cx,
  input  logic [31:0] in_lrb_w,
  input  logic [31:0] in_weight,

  output logic [1:0] mag_ctx,
  output logic mag_ctx_valid,
  input  logic [255:0] mag_row,

  output logic out_valid,
  output logic [7:0] out_tag,
  output logic [1:0] out_ctx,
  output logic [3:0] out_pattern,
  output logic out_ok,
  output logic [7:0] out_label,
  output logic [1:0] out_count,
  output logic [20:0] out_pos,
  output logic [55:0] out_flip_w
);

  // valid bits
  logic syndrome_valid;
  logic scale_valid;
  logic root_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
      scale_valid <= 1'b0;
      root_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      syndrome_valid <= in_valid;
      scale_valid <= syndrome_valid;
      root_valid <= scale_valid;
      out_valid <= root_valid;
    end
  end

  // stage clocks
  logic syndrome_clk;
  logic scale_clk;
  logic root_clk;
  logic out_clk;

  gcd_clock_gate u_syndrome_gate (
    .clk(clk),
    .enable(in_valid),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(syndrome_clk)
  );

  gcd_clock_gate u_scale_gate (
    .clk(clk),
    .enable(syndrome_valid),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(scale_clk)
  );

  gcd_clock_gate u_root_gate (
    .clk(clk),
    .enable(scale_valid),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(root_clk)
  );

  gcd_clock_gate u_out_gate (
    .clk(clk),
    .enable(root_valid),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(out_clk)
  );

  // Stage 1: pattern flips and the syndrome combinations D and M

  logic [3:0][6:0] flip1;
  logic [3:0][6:0] flip3;
  logic [3:0][6:0] flip5;
  logic [3:0][6:0] flip7;
  logic [3:0][2:0] flip_check;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      flip1[k] = in_lrb_c1[7 * k +: 7] & {7{in_pattern[k]}};
      flip3[k] = in_lrb_c3[7 * k +: 7] & {7{in_pattern[k]}};
      flip5[k] = in_lrb_c5[7 * k +: 7] & {7{in_pattern[k]}};
      flip7[k] = in_lrb_c7[7 * k +: 7] & {7{in_pattern[k]}};
      flip_check[k] = in_lrb_cx[3 * k +: 3] & {3{in_pattern[k]}};
    end
  end

  logic [6:0] error1;
  logic [6:0] error3;
  logic [6:0] error5;
  logic [6:0] error7;
  logic [2:0] flipped_checks;

  assign error1 = (in_syn1 ^ flip1[0]) ^ ((flip1[1] ^ flip1[2]) ^ flip1[3]);
  assign error3 = (in_syn3 ^ flip3[0]) ^ ((flip3[1] ^ flip3[2]) ^ flip3[3]);
  assign error5 = (in_syn5 ^ flip5[0]) ^ ((flip5[1] ^ flip5[2]) ^ flip5[3]);
  assign error7 = (in_syn7 ^ flip7[0]) ^ ((flip7[1] ^ flip7[2]) ^ flip7[3]);
  assign flipped_checks = (in_xres ^ flip_check[0]) ^ ((flip_check[1] ^ flip_check[2]) ^ flip_check[3]);

  logic [6:0] error1_cube;
  logic [6:0] error1_fifth;

  assign error1_cube = gf7_multiply(error1, gf7_square(error1));
  assign error1_fifth = gf7_multiply(error1, gf7_fourth_power(error1));

  // The label syndrome starts as the candidate's syndrome with the error
  // set's power sum still to add. At levels 1 and 2 part of that sum is
  // already known here.
  logic [6:0] cube_sum;
  logic [6:0] fifth_sum;
  logic [6:0] numerator;
  logic [6:0] label_start;

  assign cube_sum = error1_cube ^ error3;
  assign fifth_sum = error1_fifth ^ error5;
  assign numerator = (in_level == 2'd3) ? fifth_sum : error3;

  always_comb begin
    case (in_level)
      2'd1: label_start = error3 ^ error1_cube;
      2'd2: label_start = error5 ^ error1_fifth;
      default: label_start = error7;
    endcase
  end

  logic [1:0] syndrome_level;
  logic [7:0] syndrome_tag;
  logic [1:0] syndrome_ctx;
  logic [3:0] syndrome_pattern;
  logic [6:0] syndrome_error1;
  logic [6:0] syndrome_error3;
  logic [6:0] syndrome_error1_cube;
  logic [6:0] syndrome_cube_sum;
  logic [6:0] syndrome_numerator;
  logic [6:0] syndrome_label;
  logic [2:0] syndrome_checks;
  logic syndrome_parity;
  logic [27:0] syndrome_lrb_pos;
  logic [31:0] syndrome_lrb_w;
  logic [31:0] syndrome_weight;

  always_ff @(posedge syndrome_clk) begin
    syndrome_level <= in_level;
    syndrome_tag <= in_tag;
    syndrome_ctx <= in_ctx;
    syndrome_pattern <= in_pattern;
    syndrome_error1 <= error1;
    syndrome_error3 <= error3;
    syndrome_error1_cube <= error1_cube;
    syndrome_cube_sum <= cube_sum;
    syndrome_numerator <= numerator;
    syndrome_label <= label_start;
    syndrome_checks <= flipped_checks;
    syndrome_parity <= in_par ^ (^in_pattern);
    syndrome_lrb_pos <= in_lrb_pos;
    syndrome_lrb_w <= in_lrb_w;
    syndrome_weight <= in_weight;
  end

  // Stage 2: case selection and the cubic's table index
  //
  // With D = E1^3 + E3 and M = E1^5 + E5, the locator is
  // x^3 + E1 x^2 + sigma2 x + sigma3, and x = y + E1 gives y^3 + p y + D
  // with p = M / D at level 3. At level 2 the quadratic is extended by the
  // root x = 0 to the same cubic with p = E3 / E1. Then y = s z with
  // s^2 = p gives z^3 + z + k, k^2 = D^2 / p^3.

  logic level3;
  logic cube_sum_zero;
  logic numerator_zero;

  assign level3 = (syndrome_level == 2'd3);
  assign cube_sum_zero = (syndrome_cube_sum == 7'd0);
  assign numerator_zero = (syndrome_numerator == 7'd0);

  // At most one error when D = 0, and then M must be 0 at level 3. With
  // D != 0 the cubic decides alone: where p or the level-2 E1 is 0, k^2
  // comes out 0, and the table has no roots at 0.
  logic single;
  logic cubic;

  assign single = (syndrome_level == 2'd1) || (cube_sum_zero && (!level3 || numerator_zero));
  assign cubic = (syndrome_level != 2'd1) && !cube_sum_zero;

  logic [6:0] cube_sum_square;
  logic [6:0] cube_sum_fourth;
  logic [6:0] denominator_term;

  assign cube_sum_square = gf7_square(syndrome_cube_sum);
  assign cube_sum_fourth = gf7_square(cube_sum_square);

  // D^2 times the cube of the denominator: D^5 at level 3, D^2 E1^3 at level 2
  assign denominator_term = gf7_multiply(level3 ? cube_sum_fourth : cube_sum_square,
                                         level3 ? syndrome_cube_sum : syndrome_error1_cube);

  // level-3 part of the power sum P7 that does not depend on sigma2
  logic [6:0] power7_part;

  assign power7_part = gf7_multiply(syndrome_error1, cube_sum_square)
                     ^ gf7_multiply(gf7_fourth_power(syndrome_error1), syndrome_error3);

  logic [1:0] scale_level;
  logic [7:0] scale_tag;
  logic [1:0] scale_ctx;
  logic [3:0] scale_pattern;
  logic scale_single;
  logic scale_cubic;
  logic [6:0] scale_index;
  logic [6:0] scale_cube_root;
  logic [6:0] scale_error1;
  logic [6:0] scale_numerator;
  logic [6:0] scale_label;
  logic [2:0] scale_checks;
  logic scale_parity;
  logic [27:0] scale_lrb_pos;
  logic [31:0] scale_lrb_w;
  logic [31:0] scale_weight;

  always_ff @(posedge scale_clk) begin
    scale_level <= syndrome_level;
    scale_tag <= syndrome_tag;
    scale_ctx <= syndrome_ctx;
    scale_pattern <= syndrome_pattern;
    scale_single <= single;
    scale_cubic <= cubic;
    scale_index <= gf7_multiply(denominator_term, gf7_lookup(INVERSE_CUBE, syndrome_numerator));
    scale_cube_root <= gf7_lookup(CUBE_ROOT, syndrome_cube_sum);
    scale_error1 <= syndrome_error1;
    scale_numerator <= syndrome_numerator;
    scale_label <= syndrome_label ^ (power7_part & {7{level3}});
    scale_checks <= syndrome_checks;
    scale_parity <= syndrome_parity;
    scale_lrb_pos <= syndrome_lrb_pos;
    scale_lrb_w <= syndrome_lrb_w;
    scale_weight <= syndrome_weight;
  end

  // Stage 3: roots
  //
  // The table gives w = z k^(-1/3) for two roots, so that y = D^(1/3) w.
  // The third y is the sum of the other two. A root x = 0 is the extension
  // at level 2, or a two-error set at level 3, and is not a position.

  logic three_roots;
  logic [6:0] root_y0;
  logic [6:0] root_y1;

  assign three_roots = (gf7_lookup(CUBIC_COUNT, scale_index) == 7'd3);
  assign root_y0 = gf7_multiply(scale_cube_root, gf7_lookup(CUBIC_FIRST, scale_index));
  assign root_y1 = gf7_multiply(scale_cube_root, gf7_lookup(CUBIC_SECOND, scale_index));

  logic [1:0] root_level;
  logic [7:0] root_tag;
  logic [1:0] root_ctx;
  logic [3:0] root_pattern;
  logic root_found;
  logic [2:0][6:0] root_locator;
  logic [6:0] root_numerator;
  logic [6:0] root_label;
  logic [2:0] root_checks;
  logic root_parity;
  logic [27:0] root_lrb_pos;
  logic [31:0] root_lrb_w;
  logic [31:0] root_weight;

  always_ff @(posedge root_clk) begin
    root_level <= scale_level;
    root_tag <= scale_tag;
    root_ctx <= scale_ctx;
    root_pattern <= scale_pattern;
    root_found <= scale_single || (scale_cubic && three_roots);
    if (scale_cubic) begin
      root_locator[0] <= root_y0 ^ scale_error1;
      root_locator[1] <= root_y1 ^ scale_error1;
      root_locator[2] <= (root_y0 ^ root_y1) ^ scale_error1;
    end else begin
      root_locator[0] <= scale_error1;
      root_locator[1] <= 7'd0;
      root_locator[2] <= 7'd0;
    end
    root_numerator <= scale_numerator;
    root_label <= scale_label;
    root_checks <= scale_checks;
    root_parity <= scale_parity;
    root_lrb_pos <= scale_lrb_pos;
    root_lrb_w <= scale_lrb_w;
    root_weight <= scale_weight;
  end

  // Stage 4: positions, magnitudes, validity, order and flip weights

  assign mag_ctx = root_ctx;
  assign mag_ctx_valid = root_valid;

  // The magnitudes are looked up by locator rather than by position, so
  // that the lookup runs beside the log tables. Element 0 is never looked
  // up for a position. The locator is decoded in two halves, which maps to
  // fewer cells than a tree of 2:1 multiplexers.
  logic [127:0][1:0] locator_mag;

  always_comb begin
    locator_mag[0] = 2'd0;
    for (int e = 1; e < 128; e++) begin
      locator_mag[e] = mag_row[2 * LOG[7 * e +: 7] +: 2];
    end
  end

  logic [2:0][6:0] position;
  logic [2:0] present;
  logic [2:0][1:0] root_mag;
  logic [2:0] root_checks_sum;

  always_comb begin
    logic [7:0] high;
    logic [15:0] low;
    logic [1:0] group_mag;
    logic [6:0] ninth_power;
    logic [6:0] locator;
    root_checks_sum = root_checks;
    for (int i = 0; i < 3; i++) begin
      locator = root_locator[i];
      position[i] = gf7_lookup(LOG, locator);
      present[i] = (locator != 7'd0);
      high = 8'd1 << locator[6:4];
      low = 16'd1 << locator[3:0];
      root_mag[i] = 2'd0;
      for (int h = 0; h < 8; h++) begin
        group_mag = 2'd0;
        for (int l = 0; l < 16; l++) begin
          group_mag = group_mag | (locator_mag[16 * h + l] & {2{low[l]}});
        end
        root_mag[i] = root_mag[i] | (group_mag & {2{high[h]}});
      end
      ninth_power = gf7_lookup(NINTH_POWER, locator);
      root_checks_sum = root_checks_sum ^ ninth_power[2:0];
    end
  end

  // The rest of the label's power sum is sigma2 times E3 (level 2) or M
  // (level 3), with sigma2 = (x1 + x2)(x0 + x2) + x2^2 from the roots. It
  // is 0 for one error or none, where only x0 can be nonzero.
  logic [6:0] sigma2;

  assign sigma2 = gf7_multiply(root_locator[1] ^ root_locator[2], root_locator[0] ^ root_locator[2])
                ^ gf7_square(root_locator[2]);

  // set size with the parity position
  logic [1:0] root_count;
  logic last_added;
  logic [2:0] set_size;
  logic size_ok;
  logic checks_ok;

  assign root_count = 2'(present[0]) + 2'(present[1]) + 2'(present[2]);
  assign last_added = root_parity ^ root_count[0];
  assign set_size = 3'(root_count) + 3'(last_added);
  assign size_ok = (set_size <= 3'(root_level));

  always_comb begin
    case (root_level)
      2'd1: checks_ok = 1'b1;
      2'd2: checks_ok = !root_checks_sum[0];
      default: checks_ok = !root_checks_sum[0] && !root_checks_sum[1];
    endcase
  end

  logic label_check;

  always_comb begin
    case (root_level)
      2'd1: label_check = root_checks_sum[0];
      2'd2: label_check = root_checks_sum[1];
      default: label_check = root_checks_sum[2];
    endcase
  end

  // Root i goes before root j (i < j) when j is absent or both are present
  // and i has the lower position.
  logic before01;
  logic before02;
  logic before12;
  logic [2:0][1:0] rank;

  assign before01 = !present[1] || (present[0] && position[0] < position[1]);
  assign before02 = !present[2] || (present[0] && position[0] < position[2]);
  assign before12 = !present[2] || (present[1] && position[1] < position[2]);
  assign rank[0] = 2'(!before01) + 2'(!before02);
  assign rank[1] = 2'(before01) + 2'(!before12);
  assign rank[2] = 2'(before02) + 2'(before12);

  // Slots below the root count hold roots in order, the next one holds
  // position 127 when it was added, and the rest are empty.
  logic [8:0] slot_root;
  logic [2:0] slot_last;
  logic [2:0][6:0] slot_position;

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      slot_last[m] = last_added && (root_count == 2'(m));
      slot_position[m] = {7{slot_last[m]}};
      for (int i = 0; i < 3; i++) begin
        slot_root[3 * m + i] = (rank[i] == 2'(m)) && (2'(m) < root_count);
        slot_position[m] = slot_position[m] | (position[i] & {7{slot_root[3 * m + i]}});
      end
    end
  end

  // Flips undone by the error set. A root that is a flipped least reliable
  // position drops out of the flip list, and so does that flip.
  logic [11:0] lrb_match;
  logic [3:0] lrb_last;
  logic [3:0] lrb_kept;
  logic [2:0] root_flipped;
  logic last_flipped;

  always_comb begin
    root_flipped = 3'd0;
    last_flipped = 1'b0;
    for (int k = 0; k < 4; k++) begin
      lrb_last[k] = (root_lrb_pos[7 * k +: 7] == 7'd127);
      for (int i = 0; i < 3; i++) begin
        lrb_match[3 * k + i] = (position[i] == root_lrb_pos[7 * k +: 7]) && present[i];
        root_flipped[i] = root_flipped[i] | (lrb_match[3 * k + i] & root_pattern[k]);
      end
      lrb_kept[k] = root_pattern[k] && !(|lrb_match[3 * k +: 3]) && !(lrb_last[k] && last_added);
      last_flipped = last_flipped | (lrb_last[k] & root_pattern[k]);
    end
  end

  logic [2:0] slot_weighted;

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      slot_weighted[m] = (slot_last[m] && !last_flipped) || (|(slot_root[3 * m +: 3] & ~root_flipped));
    end
  end

  logic [55:0] flip_weight;

  always_comb begin
    logic [1:0] slot_mag;
    for (int k = 0; k < 4; k++) begin
      flip_weight[8 * k +: 8] = root_lrb_w[8 * k +: 8] & {8{lrb_kept[k]}};
    end
    for (int m = 0; m < 3; m++) begin
      slot_mag = mag_row[255:254] & {2{slot_last[m]}};
      for (int i = 0; i < 3; i++) begin
        slot_mag = slot_mag | (root_mag[i] & {2{slot_root[3 * m + i]}});
      end
      flip_weight[8 * (4 + m) +: 8] = root_weight[8 * slot_mag +: 8] & {8{slot_weighted[m]}};
    end
  end

  always_ff @(posedge out_clk) begin
    out_tag <= root_tag;
    out_ctx <= root_ctx;
    out_pattern <= root_pattern;
    out_ok <= root_found && size_ok && checks_ok;
    out_label <= {label_check, root_label ^ gf7_multiply(sigma2, root_numerator)};
    out_count <= set_size[1:0];
    out_pos <= slot_position;
    out_flip_w <= flip_weight;
  end

endmodule
