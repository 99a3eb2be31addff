// Syndromes T_s, s = 1 to n - k, accumulated one row a cycle from the best
// words as the label store writes them. Rows come in ascending order, so the
// Horner step multiplies by beta^-s and each label enters scaled by
// beta^(127 s), which leaves T_s = sum of v[r] beta^(r s) after row 127.
// Syndromes above n - k stay zero; the key equation relies on that.
module gcd_outer_syndrome
  import gcd_outer_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic level_start,
  input  logic [1:0] level,
  input  logic [4:0] beats_written,

  output logic read_request,
  output logic [3:0] read_beat,
  input  logic read_grant,
  input  logic [63:0] read_data,

  output logic done,
  output logic [31:0][7:0] syndrome
);

  logic [3:0] rows_left;
  logic [4:0] next_beat;
  logic pending;
  logic consume;
  logic [63:0] feed;
  logic [7:0] label;

  // read the next beat two rows before the feed runs dry
  assign read_request = !pending && !next_beat[4] && next_beat < beats_written && rows_left <= 4'd2;
  assign read_beat = next_beat[3:0];
  assign consume = rows_left != 4'd0;
  assign label = feed[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n || level_start) begin
      rows_left <= '0;
      next_beat <= '0;
      pending <= 1'b0;
      done <= 1'b0;
    end else begin
      pending <= read_grant;
      if (read_grant) begin
        next_beat <= next_beat + 5'd1;
      end
      if (pending) begin
        rows_left <= 4'd8;
      end else if (consume) begin
        rows_left <= rows_left - 4'd1;
      end
      done <= next_beat[4] && !pending && (rows_left == 4'd0 || rows_left == 4'd1 && consume);
    end
  end

  // feed register
  logic feed_clk;

  gcd_clock_gate u_feed_gate (
    .clk(clk),
    .enable(pending || consume),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    if (pending) begin
      feed <= read_data;
    end else begin
      feed <= {8'h00, feed[63:8]};
    end
  end

  // Horner step, in three groups by the level's n - k
  logic [2:0] group_enable;
  logic [2:0] group_clk;

  assign group_enable[0] = level_start || consume;
  assign group_enable[1] = level_start || (consume && level != 2'd3);
  assign group_enable[2] = level_start || (consume && level == 2'd1);

  for (genvar group = 0; group < 3; group++) begin : g_group
    gcd_clock_gate u_group_gate (
      .clk(clk),
      .enable(group_enable[group]),
      .rst_n(1'b1),
      .scan_en(scan_en),
      .clk_gated(group_clk[group])
    );
  end

  for (genvar s = 1; s <= 32; s++) begin : g_syndrome
    localparam int GROUP = s <= 8 ? 0 : (s <= 16 ? 1 : 2);
    localparam logic [7:0] STEP = gf_power(-s);
    localparam logic [7:0] SCALE = gf_power(127 * s);

    always_ff @(posedge group_clk[GROUP]) begin
      if (level_start) begin
        syndrome[s-1] <= '0;
      end else begin
        syndrome[s-1] <= gf_multiply(syndrome[s-1], STEP) ^ gf_multiply(label, SCALE);
      end
    end
  end

endmodule
