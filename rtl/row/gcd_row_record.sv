// Per-row record of the partition: corrected L1 and L2 of the decoding
// codeword, which levels 2 and 3 decode against, and the level-3 choices of
// both slots for egress. A label beat carries rows 8g to 8g + 7, of which
// this partition owns local rows 2g and 2g + 1 (global rows 8g + p and
// 8g + p + 4).
module gcd_row_record
  import gcd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [1:0] partition,
  input  logic decode_slot,

  input  logic label_valid,
  input  logic [1:0] label_level,
  input  logic [3:0] label_group,
  input  logic [63:0] label_data,
  input  logic [15:0] label_choice,
  output logic choices_done,

  input  logic [4:0] key_row,
  output logic [7:0] key1,
  output logic [7:0] key2,

  input  logic choice_slot,
  input  logic [4:0] choice_row,
  output logic [1:0] choice
);

  logic [7:0] label_even;
  logic [7:0] label_odd;
  logic [1:0] choice_even;
  logic [1:0] choice_odd;

  assign label_even = label_data[8 * partition +: 8];
  assign label_odd = label_data[8 * ({1'b0, partition} + 3'd4) +: 8];
  assign choice_even = label_choice[2 * partition +: 2];
  assign choice_odd = label_choice[2 * ({1'b0, partition} + 3'd4) +: 2];

  // corrected labels, local row r at [8r+7:8r]
  logic [255:0] key1_pair;
  logic [255:0] key2_pair;

  for (genvar g = 0; g < 16; g++) begin : g_key
    logic write_group;
    logic key1_clock;
    logic key2_clock;

    assign write_group = label_valid & (label_group == 4'(g));

    gcd_clock_gate u_key1_gate (
      .clk(clk),
      .enable(write_group & (label_level == 2'd1)),
      .rst_n(1'b1),
      .scan_en(scan_en),
      .clk_gated(key1_clock)
    );

    gcd_clock_gate u_key2_gate (
      .clk(clk),
      .enable(write_group & (label_level == 2'd2)),
      .rst_n(1'b1),
      .scan_en(scan_en),
      .clk_gated(key2_clock)
    );

    logic [1:0][7:0] key1_q;
    logic [1:0][7:0] key2_q;

    always_ff @(posedge key1_clock) begin
      key1_q <= {label_odd, label_even};
    end

    always_ff @(posedge key2_clock) begin
      key2_q <= {label_odd, label_even};
    end

    assign key1_pair[16 * g +: 16] = key1_q;
    assign key2_pair[16 * g +: 16] = key2_q;
  end

  assign key1 = key1_pair[8 * key_row +: 8];
  assign key2 = key2_pair[8 * key_row +: 8];

  // level-3 choices, local row r of slot s at [64s+2r+1:64s+2r]
  logic [127:0] choice_pair;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int g = 0; g < 16; g++) begin
        if (label_valid && label_level == 2'd3 && decode_slot == 1'(s) && label_group == 4'(g)) begin
          choice_pair[64 * s + 4 * g +: 4] <= {choice_odd, choice_even};
        end
      end
    end
  end

  assign choice = choice_pair[2 * {choice_slot, choice_row} +: 2];

  // a level has 16 beats
  logic [3:0] beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      choices_done <= 1'b0;
    end else begin
      choices_done <= 1'b0;
      if (label_valid && label_level == 2'd3) begin
        beat_count <= beat_count + 4'd1;
        choices_done <= (beat_count == 4'd15);
      end
    end
  end

endmodule
