// List selector: keeps the best and second candidate of a row as the lanes
// deliver its test patterns, N_LANES a cycle in pattern order. Stage one sums
// each candidate's flip weights, stage two compares the candidates of a cycle
// with each other, and stage three merges them into the held pair in one
// cycle. The merge uses the closed form of the list rule: best is the last
// candidate of least metric, and second the last of least metric among
// those whose label differs from the new best's. A finished row's pair goes
// to the candidate SRAM, best at 2 * row and second at 2 * row + 1, in the
// two cycles after the row result, and the row control reads it back later.
module gcd_list_sel
  import gcd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic lane_valid,
  input  logic [4:0] lane_row,
  input  logic lane_first,
  input  logic lane_last,
  input  logic [N_LANES-1:0] lane_ok,
  input  logic [N_LANES-1:0][3:0] lane_pattern,
  input  logic [N_LANES-1:0][7:0] lane_label,
  input  logic [N_LANES-1:0][1:0] lane_count,
  input  logic [N_LANES-1:0][20:0] lane_position,
  input  logic [N_LANES-1:0][55:0] lane_flip_weight,

  output logic result_valid,
  output logic [4:0] result_row,
  output logic best_valid,
  output logic [7:0] best_label,
  output logic [7:0] best_metric,
  output logic second_valid,
  output logic [7:0] second_label,
  output logic [7:0] second_metric,

  input  logic candidate_read,
  input  logic [5:0] candidate_read_address,
  output logic [27:0] candidate_read_data
);

  localparam int SOURCES = N_LANES + 2;
  localparam int HELD_BEST = N_LANES;
  localparam int HELD_SECOND = N_LANES + 1;

  // candidate SRAM entry without its valid bit
  typedef struct packed {
    logic [1:0] count;
    logic [20:0] position;
    logic [3:0] pattern;
  } entry_t;

  typedef struct packed {
    logic valid;
    logic [7:0] metric;
    logic [7:0] label;
    entry_t entry;
  } candidate_t;

  // A later candidate takes a place from an earlier one at equal metric.
  function automatic logic later_wins(input logic [7:0] later, input logic [7:0] earlier);
    return later <= earlier;
  endfunction

  function automatic logic [7:0] metric_sum(input logic [55:0] slots);
    logic [7:0] total;
    total = '0;
    for (int k = 0; k < 7; k++) begin
      total = total + slots[8 * k +: 8];
    end
    return total;
  endfunction

  // Stage one: metric sums

  logic sum_valid;
  logic [4:0] sum_row;
  logic sum_first;
  logic sum_last;
  candidate_t [N_LANES-1:0] sum_candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= lane_valid;
    end
  end

  logic sum_clock;

  gcd_clock_gate u_sum_gate (
    .clk(clk),
    .enable(lane_valid),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_row <= lane_row;
    sum_first <= lane_first;
    sum_last <= lane_last;
  end

  for (genvar i = 0; i < N_LANES; i++) begin : g_sum
    always_ff @(posedge sum_clock) begin
      sum_candidate[i].valid <= lane_ok[i];
      sum_candidate[i].metric <= metric_sum(lane_flip_weight[i]);
      sum_candidate[i].label <= lane_label[i];
      sum_candidate[i].entry.count <= lane_count[i];
      sum_candidate[i].entry.position <= lane_position[i];
      sum_candidate[i].entry.pattern <= lane_pattern[i];
    end
  end

  // Stage two: comparisons within the cycle's candidates

  logic compare_valid;
  logic [4:0] compare_row;
  logic compare_first;
  logic compare_last;
  candidate_t [N_LANES-1:0] compare_candidate;
  logic [N_LANES * N_LANES - 1:0] beats;
  logic [N_LANES * N_LANES - 1:0] same_label;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= sum_valid;
    end
  end

  logic compare_clock;

  gcd_clock_gate u_compare_gate (
    .clk(clk),
    .enable(sum_valid),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(compare_clock)
  );

  // Pair (a, b) is bit N_LANES * a + b. For a < b, beats says that the
  // later candidate b wins over a.
  always_ff @(posedge compare_clock) begin
    compare_row <= sum_row;
    compare_first <= sum_first;
    compare_last <= sum_last;
    compare_candidate <= sum_candidate;
    for (int a = 0; a < N_LANES; a++) begin
      for (int b = 0; b < N_LANES; b++) begin
        if (a < b) begin
          beats[N_LANES * a + b] <= later_wins(sum_candidate[b].metric, sum_candidate[a].metric);
          same_label[N_LANES * a + b] <= (sum_candidate[a].label == sum_candidate[b].label);
        end else begin
          beats[N_LANES * a + b] <= 1'b0;
          same_label[N_LANES * a + b] <= 1'b0;
        end
      end
    end
  end

  // Stage three: merge into the held pair

  candidate_t held_best;
  candidate_t held_second;
  logic best_on;
  logic second_on;
  candidate_t [SOURCES-1:0] source;
  logic [N_LANES-1:0] over_best;
  logic [N_LANES-1:0] over_second;
  logic [N_LANES-1:0] best_label_same;
  logic [N_LANES * N_LANES - 1:0] same;

  // The first cycle of a row starts from an empty pair.
  assign best_on = held_best.valid & ~compare_first;
  assign second_on = held_second.valid & ~compare_first;

  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      source[i] = compare_candidate[i];
      over_best[i] = later_wins(compare_candidate[i].metric, held_best.metric);
      over_second[i] = later_wins(compare_candidate[i].metric, held_second.metric);
      best_label_same[i] = (compare_candidate[i].label == held_best.label);
      for (int j = 0; j < N_LANES; j++) begin
        if (i < j) begin
          same[N_LANES * i + j] = same_label[N_LANES * i + j];
        end else if (i > j) begin
          same[N_LANES * i + j] = same_label[N_LANES * j + i];
        end else begin
          same[N_LANES * i + j] = 1'b1;
        end
      end
    end
    source[HELD_BEST] = held_best;
    source[HELD_SECOND] = held_second;
  end

  // best: a new candidate, or the held best when no new one wins over it
  logic [N_LANES-1:0] best_new;
  logic best_held;

  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      best_new[i] = compare_candidate[i].valid & (~best_on | over_best[i]);
      for (int j = 0; j < N_LANES; j++) begin
        if (j < i) begin
          best_new[i] = best_new[i] & (~compare_candidate[j].valid | beats[N_LANES * j + i]);
        end else if (j > i) begin
          best_new[i] = best_new[i] & (~compare_candidate[j].valid | ~beats[N_LANES * i + j]);
        end
      end
    end
    best_held = best_on;
    for (int j = 0; j < N_LANES; j++) begin
      best_held = best_held & (~compare_candidate[j].valid | ~over_best[j]);
    end
  end

  // Second for each possible best, worked out in parallel and then picked
  // by the best's one-hot, so that no comparison waits for the best.
  logic [SOURCES-1:0] second_if_held;
  logic [N_LANES * SOURCES - 1:0] second_if_new;

  always_comb begin
    logic [N_LANES-1:0] eligible;

    // held best stays: earlier entry is the held second
    for (int j = 0; j < N_LANES; j++) begin
      eligible[j] = compare_candidate[j].valid & ~(best_on & best_label_same[j]);
    end
    second_if_held = '0;
    second_if_held[HELD_SECOND] = second_on;
    for (int j = 0; j < N_LANES; j++) begin
      second_if_held[j] = eligible[j] & (~second_on | over_second[j]);
      second_if_held[HELD_SECOND] = second_if_held[HELD_SECOND] & (~eligible[j] | ~over_second[j]);
      for (int k = 0; k < N_LANES; k++) begin
        if (k < j) begin
          second_if_held[j] = second_if_held[j] & (~eligible[k] | beats[N_LANES * k + j]);
        end else if (k > j) begin
          second_if_held[j] = second_if_held[j] & (~eligible[k] | ~beats[N_LANES * j + k]);
        end
      end
    end

    // new best i: the earlier entry is the held best if its label differs
    // from candidate i's, else the held second
    for (int i = 0; i < N_LANES; i++) begin
      logic earlier_is_best;
      logic earlier_on;
      logic [N_LANES-1:0] over_earlier;

      earlier_is_best = best_on & ~best_label_same[i];
      earlier_on = earlier_is_best | (best_on & second_on);
      for (int j = 0; j < N_LANES; j++) begin
        eligible[j] = compare_candidate[j].valid & ~same[N_LANES * i + j];
        over_earlier[j] = earlier_is_best ? over_best[j] : over_second[j];
      end
      second_if_new[SOURCES * i +: SOURCES] = '0;
      second_if_new[SOURCES * i + HELD_BEST] = earlier_is_best;
      second_if_new[SOURCES * i + HELD_SECOND] = ~earlier_is_best & best_on & second_on;
      for (int j = 0; j < N_LANES; j++) begin
        second_if_new[SOURCES * i + j] = eligible[j] & (~earlier_on | over_earlier[j]);
        second_if_new[SOURCES * i + HELD_BEST] = second_if_new[SOURCES * i + HELD_BEST] & (~eligible[j] | ~over_earlier[j]);
        second_if_new[SOURCES * i + HELD_SECOND] = second_if_new[SOURCES * i + HELD_SECOND] & (~eligible[j] | ~over_earlier[j]);
        for (int k = 0; k < N_LANES; k++) begin
          if (k < j) begin
            second_if_new[SOURCES * i + j] = second_if_new[SOURCES * i + j] & (~eligible[k] | beats[N_LANES * k + j]);
          end else if (k > j) begin
            second_if_new[SOURCES * i + j] = second_if_new[SOURCES * i + j] & (~eligible[k] | ~beats[N_LANES * j + k]);
          end
        end
      end
    end
  end

  logic [SOURCES-1:0] best_pick;
  logic [SOURCES-1:0] second_pick;
  candidate_t merged_best;
  candidate_t merged_second;

  always_comb begin
    best_pick = '0;
    best_pick[N_LANES-1:0] = best_new;
    best_pick[HELD_BEST] = best_held;
    second_pick = best_held ? second_if_held : '0;
    for (int i = 0; i < N_LANES; i++) begin
      second_pick = second_pick | (best_new[i] ? second_if_new[SOURCES * i +: SOURCES] : '0);
    end
    merged_best = '0;
    merged_second = '0;
    for (int s = 0; s < SOURCES; s++) begin
      merged_best = merged_best | (best_pick[s] ? source[s] : '0);
      merged_second = merged_second | (second_pick[s] ? source[s] : '0);
    end
    merged_best.valid = |best_pick;
    merged_second.valid = |second_pick;
  end

  logic held_clock;

  gcd_clock_gate u_held_gate (
    .clk(clk),
    .enable(compare_valid),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_best <= merged_best;
    held_second <= merged_second;
  end

  // Row result

  logic result_load;
  candidate_t result_best;
  candidate_t result_second;

  assign result_load = compare_valid & compare_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_load;
    end
  end

  logic result_clock;

  gcd_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_row <= compare_row;
    result_best <= merged_best;
    result_second <= merged_second;
  end

  assign best_valid = result_best.valid;
  assign best_label = result_best.label;
  assign best_metric = result_best.metric;
  assign second_valid = result_second.valid;
  assign second_label = result_second.label;
  assign second_metric = result_second.metric;

  // Candidate SRAM: best in the result cycle, second in the cycle after

  logic write_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_second <= 1'b0;
    end else begin
      write_second <= result_valid;
    end
  end

  logic sram_enable;
  logic sram_write;
  logic [5:0] sram_address;
  logic [27:0] sram_write_data;

  assign sram_write = result_valid | write_second;
  assign sram_enable = sram_write | candidate_read;
  assign sram_address = sram_write ? {result_row, write_second} : candidate_read_address;
  assign sram_write_data = write_second
                           ? {result_second.valid, result_second.entry}
                           : {result_best.valid, result_best.entry};

  gcd_sram_64x28 u_candidates (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(candidate_read_data)
  );

endmodule
