// Streaming pass: Forney's formula and the choices, one beat of eight rows
// every two cycles. The error value of a root is x Omega(x) / (x Lambda'(x))
// at x = beta^-r; the denominator comes from the scratch word of the first
// pass, so its inverse is formed while the Chien search evaluates the
// numerator. Rows that are not roots have a zero scratch entry and so a zero
// error value. On failure the received labels go out unchanged.
module gcd_outer_forney
  import gcd_outer_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic level_start,
  input  logic start,
  input  logic fail,

  // label store reads
  output logic scratch_read,
  output logic [3:0] scratch_read_beat,
  output logic label_read,
  output logic [3:0] label_read_beat,
  input  logic [63:0] best_read_data,
  input  logic [63:0] second_read_data,

  // valid bits of the beat
  output logic [3:0] flags_beat,
  input  logic [7:0] flags_best_valid,
  input  logic [7:0] flags_second_valid,

  // numerator from the Chien search
  output logic load_omega,
  input  logic [3:0][7:0] even_sum,
  input  logic [3:0][7:0] odd_sum,

  output logic beat_valid,
  output logic beat_last,
  output logic [3:0] beat_group,
  output logic [63:0] beat_label,
  output logic [15:0] beat_choice
);

  // Schedule in ticks from start, for beat b and four-row step c:
  // scratch read 2b, inverse 2b+2 to 2b+4, Omega load 2, numerator c+4,
  // labels read 2b+3, error value c+4, correction c+5, beat out 2b+7.
  logic active;
  logic [5:0] tick;

  always_ff @(posedge clk) begin
    if (!rst_n || level_start) begin
      active <= 1'b0;
      tick <= '0;
    end else if (start) begin
      active <= 1'b1;
      tick <= '0;
    end else if (active) begin
      tick <= tick + 6'd1;
      if (tick == 6'd36) begin
        active <= 1'b0;
      end
    end
  end

  logic [4:0] correct_tick;
  logic value_stage;
  logic correct_stage;

  assign correct_tick = 5'(tick - 6'd5);

  assign scratch_read = active && tick < 6'd32 && !tick[0];
  assign scratch_read_beat = tick[4:1];
  assign label_read = active && tick >= 6'd3 && tick <= 6'd33 && tick[0];
  assign label_read_beat = 4'((tick - 6'd3) >> 1);
  assign load_omega = active && tick == 6'd2;
  assign value_stage = active && tick >= 6'd4 && tick <= 6'd35;
  assign correct_stage = active && tick >= 6'd5;

  // denominator inverses, one half word a cycle
  logic scratch_capture;
  logic scratch_clk;
  logic [63:0] scratch_word;
  logic [31:0] scratch_half;
  logic [3:0][7:0] inverse;

  assign scratch_capture = active && tick <= 6'd31 && tick[0];

  gcd_clock_gate u_scratch_gate (
    .clk(clk),
    .enable(scratch_capture),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    scratch_word <= best_read_data;
  end

  assign scratch_half = tick[0] ? scratch_word[63:32] : scratch_word[31:0];

  for (genvar k = 0; k < 4; k++) begin : g_inverse
    gcd_outer_inverse u_inverse (
      .clk(clk),
      .value(scratch_half[8*k +: 8]),
      .inverse(inverse[k])
    );
  end

  // error values
  logic value_clk;
  logic [3:0][7:0] error_value;

  gcd_clock_gate u_value_gate (
    .clk(clk),
    .enable(value_stage),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(value_clk)
  );

  always_ff @(posedge value_clk) begin
    for (int k = 0; k < 4; k++) begin
      error_value[k] <= gf_multiply(even_sum[k] ^ odd_sum[k], inverse[k]);
    end
  end

  // received words and valid bits of the beat
  logic label_capture;
  logic label_clk;
  logic [63:0] best_word;
  logic [63:0] second_word;
  logic [7:0] best_valid;
  logic [7:0] second_valid;

  assign label_capture = active && tick >= 6'd4 && tick <= 6'd34 && !tick[0];
  assign flags_beat = 4'((tick - 6'd4) >> 1);

  gcd_clock_gate u_label_gate (
    .clk(clk),
    .enable(label_capture),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(label_clk)
  );

  always_ff @(posedge label_clk) begin
    best_word <= best_read_data;
    second_word <= second_read_data;
    best_valid <= flags_best_valid;
    second_valid <= flags_second_valid;
  end

  // corrected labels and choices
  logic upper;
  logic [3:0][7:0] received;
  logic [3:0][7:0] second_label;
  logic [3:0] received_valid;
  logic [3:0] second_label_valid;
  logic [3:0][7:0] corrected;
  logic [3:0][1:0] choice;

  assign upper = correct_tick[0];
  assign received = upper ? best_word[63:32] : best_word[31:0];
  assign second_label = upper ? second_word[63:32] : second_word[31:0];
  assign received_valid = upper ? best_valid[7:4] : best_valid[3:0];
  assign second_label_valid = upper ? second_valid[7:4] : second_valid[3:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      corrected[k] = fail ? received[k] : received[k] ^ error_value[k];
      if (received_valid[k] && corrected[k] == received[k]) begin
        choice[k] = gcd_pkg::CHOICE_BEST;
      end else if (second_label_valid[k] && corrected[k] == second_label[k]) begin
        choice[k] = gcd_pkg::CHOICE_SECOND;
      end else begin
        choice[k] = gcd_pkg::CHOICE_NEITHER;
      end
    end
  end

  // beat assembly
  logic low_clk;
  logic beat_clk;
  logic [31:0] low_label;
  logic [7:0] low_choice;

  gcd_clock_gate u_low_gate (
    .clk(clk),
    .enable(correct_stage && !upper),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(low_clk)
  );

  gcd_clock_gate u_beat_gate (
    .clk(clk),
    .enable(correct_stage && upper),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(beat_clk)
  );

  always_ff @(posedge low_clk) begin
    low_label <= corrected;
    low_choice <= choice;
  end

  always_ff @(posedge beat_clk) begin
    beat_label <= {corrected, low_label};
    beat_choice <= {choice, low_choice};
    beat_group <= correct_tick[4:1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || level_start) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= correct_stage && upper;
      beat_last <= correct_stage && upper && correct_tick[4:1] == 4'd15;
    end
  end

endmodule
