// Valid bits and erasure candidates of the 128 rows of the current level
module gcd_outer_row_flags (
  input  logic clk,
  input  logic scan_en,

  // one beat of flags from the label store
  input  logic flags_write,
  input  logic [3:0] flags_beat,
  input  logic [7:0] flags_best_valid,
  input  logic [7:0] flags_second_valid,
  input  logic [7:0] flags_candidate,

  // row taken as an erasure
  input  logic clear_valid,
  input  logic [15:0] clear_group,
  input  logic [7:0] clear_bit,

  output logic [127:0] best_valid,
  output logic [127:0] candidate,

  // beat readout for the choices
  input  logic [3:0] read_beat,
  output logic [7:0] read_best_valid,
  output logic [7:0] read_second_valid
);

  logic [127:0] second_valid;

  for (genvar beat = 0; beat < 16; beat++) begin : g_beat
    logic valid_enable;
    logic candidate_enable;
    logic valid_clk;
    logic candidate_clk;

    assign valid_enable = flags_write && flags_beat == 4'(beat);
    assign candidate_enable = valid_enable || (clear_valid && clear_group[beat]);

    gcd_clock_gate u_valid_gate (
      .clk(clk),
      .enable(valid_enable),
      .rst_n(1'b1),
      .scan_en(scan_en),
      .clk_gated(valid_clk)
    );

    gcd_clock_gate u_candidate_gate (
      .clk(clk),
      .enable(candidate_enable),
      .rst_n(1'b1),
      .scan_en(scan_en),
      .clk_gated(candidate_clk)
    );

    always_ff @(posedge valid_clk) begin
      best_valid[8*beat +: 8] <= flags_best_valid;
      second_valid[8*beat +: 8] <= flags_second_valid;
    end

    always_ff @(posedge candidate_clk) begin
      if (valid_enable) begin
        candidate[8*beat +: 8] <= flags_candidate;
      end else begin
        candidate[8*beat +: 8] <= candidate[8*beat +: 8] & ~clear_bit;
      end
    end
  end

  assign read_best_valid = best_valid[8*read_beat +: 8];
  assign read_second_valid = second_valid[8*read_beat +: 8];

endmodule
