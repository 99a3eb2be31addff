// Row contexts for the lanes: the magnitudes of a row in flight, with its
// least reliable positions and hard-decision label for the row result. A
// context is taken when the finder is done with the row's magnitudes and
// given back when the row's last test pattern leaves the lanes. Three
// contexts keep the periods unstretched for a lane latency of up to six
// cycles; a slower lane only stretches them.
module gcd_row_context #(
  parameter int CONTEXTS = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic allocate,
  input  logic [255:0] magnitude,
  output logic available,
  output logic [1:0] allocate_index,

  input  logic info_write,
  input  logic [1:0] info_index,
  input  logic [27:0] info_lrb_position,
  input  logic [7:0] info_hard_label,

  input  logic release_valid,
  input  logic [1:0] release_index,
  output logic [27:0] release_lrb_position,
  output logic [7:0] release_hard_label,

  input  logic [1:0] lookup_index,
  output logic [255:0] lookup_magnitude
);

  logic [CONTEXTS-1:0] free;
  logic [CONTEXTS-1:0] take;
  logic [CONTEXTS-1:0][255:0] context_magnitude;
  logic [CONTEXTS-1:0][27:0] context_lrb_position;
  logic [CONTEXTS-1:0][7:0] context_hard_label;

  // lowest free context
  always_comb begin
    take = '0;
    allocate_index = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (free[c]) begin
        take = '0;
        take[c] = allocate;
        allocate_index = 2'(c);
      end
    end
  end

  assign available = |free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (take[c]) begin
          free[c] <= 1'b0;
        end else if (release_valid && release_index == 2'(c)) begin
          free[c] <= 1'b1;
        end
      end
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic magnitude_clock;
    logic info_clock;

    gcd_clock_gate u_magnitude_gate (
      .clk(clk),
      .enable(take[c]),
      .rst_n(1'b1),
      .scan_en(scan_en),
      .clk_gated(magnitude_clock)
    );

    gcd_clock_gate u_info_gate (
      .clk(clk),
      .enable(info_write & (info_index == 2'(c))),
      .rst_n(1'b1),
      .scan_en(scan_en),
      .clk_gated(info_clock)
    );

    logic [255:0] magnitude_q;
    logic [27:0] lrb_position_q;
    logic [7:0] hard_label_q;

    always_ff @(posedge magnitude_clock) begin
      magnitude_q <= magnitude;
    end

    always_ff @(posedge info_clock) begin
      lrb_position_q <= info_lrb_position;
      hard_label_q <= info_hard_label;
    end

    assign context_magnitude[c] = magnitude_q;
    assign context_lrb_position[c] = lrb_position_q;
    assign context_hard_label[c] = hard_label_q;
  end

  assign release_lrb_position = context_lrb_position[release_index];
  assign release_hard_label = context_hard_label[release_index];
  assign lookup_magnitude = context_magnitude[lookup_index];

endmodule
