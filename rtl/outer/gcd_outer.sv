// Outer partition: erasure selection and errors-and-erasures Reed-Solomon
// decoding of the row labels, one level at a time. Reports of the four row
// partitions are collected into the label store while the syndromes and the
// erasure candidates build up; the key equation, a root-counting Chien pass
// and a streaming Chien and Forney pass follow, and the corrected labels and
// choices leave as 16 beats on lbl_. Every port is registered at its pin.
module gcd_outer
  import gcd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_in,
  output logic scan_out,

  input  logic seq_start,
  input  logic [1:0] seq_level,
  output logic seq_done,
  output logic seq_fail,

  input  logic [23:0] cfg_threshold,

  input  logic rel0_valid,
  input  logic [4:0] rel0_row,
  input  logic [7:0] rel0_best,
  input  logic rel0_best_valid,
  input  logic [7:0] rel0_second,
  input  logic rel0_second_valid,
  input  logic [7:0] rel0_reliability,

  input  logic rel1_valid,
  input  logic [4:0] rel1_row,
  input  logic [7:0] rel1_best,
  input  logic rel1_best_valid,
  input  logic [7:0] rel1_second,
  input  logic rel1_second_valid,
  input  logic [7:0] rel1_reliability,

  input  logic rel2_valid,
  input  logic [4:0] rel2_row,
  input  logic [7:0] rel2_best,
  input  logic rel2_best_valid,
  input  logic [7:0] rel2_second,
  input  logic rel2_second_valid,
  input  logic [7:0] rel2_reliability,

  input  logic rel3_valid,
  input  logic [4:0] rel3_row,
  input  logic [7:0] rel3_best,
  input  logic rel3_best_valid,
  input  logic [7:0] rel3_second,
  input  logic rel3_second_valid,
  input  logic [7:0] rel3_reliability,

  output logic lbl_valid,
  output logic [1:0] lbl_level,
  output logic [3:0] lbl_group,
  output logic [63:0] lbl_label,
  output logic [15:0] lbl_choice
);

  assign scan_out = 1'b0;

  // Reset register at the pin, like every other port: the whole partition
  // leaves reset one cycle after the top's per-partition reset register.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input pins
  logic seq_start_pin;
  logic [1:0] seq_level_pin;
  logic [23:0] cfg_threshold_pin;
  logic [3:0] report_valid;
  logic [3:0][4:0] report_row;
  logic [3:0][7:0] report_best;
  logic [3:0] report_best_valid;
  logic [3:0][7:0] report_second;
  logic [3:0] report_second_valid;
  logic [3:0][7:0] report_reliability;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seq_start_pin <= 1'b0;
      report_valid <= '0;
    end else begin
      seq_start_pin <= seq_start;
      report_valid <= {rel3_valid, rel2_valid, rel1_valid, rel0_valid};
    end
  end

  always_ff @(posedge clk) begin
    seq_level_pin <= seq_level;
    cfg_threshold_pin <= cfg_threshold;
    report_row <= {rel3_row, rel2_row, rel1_row, rel0_row};
    report_best <= {rel3_best, rel2_best, rel1_best, rel0_best};
    report_best_valid <= {rel3_best_valid, rel2_best_valid, rel1_best_valid, rel0_best_valid};
    report_second <= {rel3_second, rel2_second, rel1_second, rel0_second};
    report_second_valid <= {rel3_second_valid, rel2_second_valid, rel1_second_valid, rel0_second_valid};
    report_reliability <= {rel3_reliability, rel2_reliability, rel1_reliability, rel0_reliability};
  end

  // sequencing
  logic [1:0] level;
  logic [5:0] limit;
  logic [7:0] threshold;
  logic [4:0] beats_written;
  logic select_start;
  logic syndrome_done;
  logic key_start;
  logic omega_ready;
  logic roots_done;
  logic length_fail;
  logic [6:0] length;
  logic [7:0] root_count;
  logic overflow;
  logic stream_start;
  logic fail;
  logic level_fail;
  logic beat_last;
  logic level_done;

  gcd_outer_control u_control (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .seq_start(seq_start_pin),
    .seq_level(seq_level_pin),
    .cfg_threshold(cfg_threshold_pin),
    .level(level),
    .limit(limit),
    .threshold(threshold),
    .all_written(beats_written[4]),
    .select_start(select_start),
    .syndrome_done(syndrome_done),
    .key_start(key_start),
    .omega_ready(omega_ready),
    .roots_done(roots_done),
    .length_fail(length_fail),
    .length(length),
    .root_count(root_count),
    .overflow(overflow),
    .stream_start(stream_start),
    .fail(fail),
    .level_fail(level_fail),
    .beat_last(beat_last),
    .level_done(level_done)
  );

  // erasure candidates: no valid candidate, or reliability at most thr[level]
  logic [3:0] report_candidate;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      report_candidate[part] = !report_best_valid[part] || report_reliability[part] <= threshold;
    end
  end

  // label store
  logic flags_write;
  logic [3:0] flags_beat;
  logic [7:0] flags_best_valid;
  logic [7:0] flags_second_valid;
  logic [7:0] flags_candidate;
  logic syndrome_read;
  logic [3:0] syndrome_beat;
  logic syndrome_grant;
  logic scratch_write;
  logic [3:0] scratch_write_beat;
  logic [63:0] scratch_write_data;
  logic scratch_read;
  logic [3:0] scratch_read_beat;
  logic label_read;
  logic [3:0] label_read_beat;
  logic [63:0] best_read_data;
  logic [63:0] second_read_data;

  gcd_outer_label_store u_label_store (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .level_start(seq_start_pin),
    .level(level),
    .report_valid(report_valid),
    .report_row(report_row),
    .report_best(report_best),
    .report_second(report_second),
    .report_best_valid(report_best_valid),
    .report_second_valid(report_second_valid),
    .report_candidate(report_candidate),
    .beats_written(beats_written),
    .flags_write(flags_write),
    .flags_beat(flags_beat),
    .flags_best_valid(flags_best_valid),
    .flags_second_valid(flags_second_valid),
    .flags_candidate(flags_candidate),
    .syndrome_read(syndrome_read),
    .syndrome_beat(syndrome_beat),
    .syndrome_grant(syndrome_grant),
    .scratch_write(scratch_write),
    .scratch_write_beat(scratch_write_beat),
    .scratch_write_data(scratch_write_data),
    .scratch_read(scratch_read),
    .scratch_read_beat(scratch_read_beat),
    .label_read(label_read),
    .label_read_beat(label_read_beat),
    .best_read_data(best_read_data),
    .second_read_data(second_read_data)
  );

  // row flags and erasure selection
  logic [127:0] best_valid;
  logic [127:0] candidate;
  logic clear_valid;
  logic [15:0] clear_group;
  logic [7:0] clear_bit;
  logic [3:0] choice_beat;
  logic [7:0] choice_best_valid;
  logic [7:0] choice_second_valid;
  logic erasure_take;
  logic erasure_valid;
  logic [6:0] erasure_row;
  logic exhausted;

  gcd_outer_row_flags u_row_flags (
    .clk(clk),
    .scan_en(scan_en),
    .flags_write(flags_write),
    .flags_beat(flags_beat),
    .flags_best_valid(flags_best_valid),
    .flags_second_valid(flags_second_valid),
    .flags_candidate(flags_candidate),
    .clear_valid(clear_valid),
    .clear_group(clear_group),
    .clear_bit(clear_bit),
    .best_valid(best_valid),
    .candidate(candidate),
    .read_beat(choice_beat),
    .read_best_valid(choice_best_valid),
    .read_second_valid(choice_second_valid)
  );

  gcd_outer_erasure_select u_erasure_select (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .level_start(seq_start_pin),
    .start(select_start),
    .limit(limit),
    .best_valid(best_valid),
    .candidate(candidate),
    .clear_valid(clear_valid),
    .clear_group(clear_group),
    .clear_bit(clear_bit),
    .take(erasure_take),
    .erasure_valid(erasure_valid),
    .erasure_row(erasure_row),
    .exhausted(exhausted),
    .overflow(overflow)
  );

  // syndromes and key equation
  logic [31:0][7:0] syndrome;
  logic lambda_ready;
  logic [32:0][7:0] key_array;

  gcd_outer_syndrome u_syndrome (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .level_start(seq_start_pin),
    .level(level),
    .beats_written(beats_written),
    .read_request(syndrome_read),
    .read_beat(syndrome_beat),
    .read_grant(syndrome_grant),
    .read_data(best_read_data),
    .done(syndrome_done),
    .syndrome(syndrome)
  );

  gcd_outer_key_equation u_key_equation (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .level_start(seq_start_pin),
    .start(key_start),
    .level(level),
    .syndrome(syndrome),
    .erasure_valid(erasure_valid),
    .erasure_row(erasure_row),
    .exhausted(exhausted),
    .erasure_take(erasure_take),
    .lambda_ready(lambda_ready),
    .omega_ready(omega_ready),
    .array(key_array),
    .length_fail(length_fail),
    .length(length)
  );

  // Chien search and Forney
  logic load_omega;
  logic [3:0][7:0] even_sum;
  logic [3:0][7:0] odd_sum;
  logic beat_valid;
  logic [3:0] beat_group;
  logic [63:0] beat_label;
  logic [15:0] beat_choice;

  gcd_outer_chien u_chien (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .level_start(seq_start_pin),
    .load_lambda(lambda_ready),
    .load_omega(load_omega),
    .array(key_array),
    .even_sum(even_sum),
    .odd_sum(odd_sum),
    .scratch_write(scratch_write),
    .scratch_beat(scratch_write_beat),
    .scratch_data(scratch_write_data),
    .roots_done(roots_done),
    .root_count(root_count)
  );

  gcd_outer_forney u_forney (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .level_start(seq_start_pin),
    .start(stream_start),
    .fail(fail),
    .scratch_read(scratch_read),
    .scratch_read_beat(scratch_read_beat),
    .label_read(label_read),
    .label_read_beat(label_read_beat),
    .best_read_data(best_read_data),
    .second_read_data(second_read_data),
    .flags_beat(choice_beat),
    .flags_best_valid(choice_best_valid),
    .flags_second_valid(choice_second_valid),
    .load_omega(load_omega),
    .even_sum(even_sum),
    .odd_sum(odd_sum),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .beat_group(beat_group),
    .beat_label(beat_label),
    .beat_choice(beat_choice)
  );

  // output pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lbl_valid <= 1'b0;
      seq_done <= 1'b0;
      seq_fail <= 1'b0;
    end else begin
      lbl_valid <= beat_valid;
      seq_done <= level_done;
      seq_fail <= level_done && level_fail;
    end
  end

  always_ff @(posedge clk) begin
    lbl_level <= level;
    lbl_group <= beat_group;
    lbl_label <= beat_label;
    lbl_choice <= beat_choice;
  end

endmodule
