// Erasure selector. Rows with no valid candidate are taken first and then the
// other candidates, each in row order, until n - k rows are taken; a
// candidate left over after that marks the level as overflowed. A search
// takes two cycles (group of eight rows, then the row in it), the same pace at
// which the key equation consumes erasures, and each row found is cleared
// from the candidate vector so that the next search skips it.
module gcd_outer_erasure_select (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic level_start,
  input  logic start,
  input  logic [5:0] limit,

  input  logic [127:0] best_valid,
  input  logic [127:0] candidate,

  output logic clear_valid,
  output logic [15:0] clear_group,
  output logic [7:0] clear_bit,

  input  logic take,
  output logic erasure_valid,
  output logic [6:0] erasure_row,
  output logic exhausted,
  output logic overflow
);

  logic active;
  logic group_valid;
  logic group_phase;
  logic [15:0] group_onehot;
  logic [3:0] group_index;
  logic [5:0] count;

  // group search
  logic [127:0] no_valid;
  logic [15:0] no_valid_groups;
  logic [15:0] candidate_groups;
  logic phase;
  logic [15:0] groups;
  logic [15:0] first_group;
  logic [3:0] first_index;
  logic search;
  logic stop;

  assign no_valid = candidate & ~best_valid;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      no_valid_groups[g] = |no_valid[8*g +: 8];
      candidate_groups[g] = |candidate[8*g +: 8];
    end
  end

  assign phase = |no_valid_groups;
  assign groups = phase ? no_valid_groups : candidate_groups;

  always_comb begin
    first_group = '0;
    first_index = '0;
    for (int g = 15; g >= 0; g--) begin
      if (groups[g]) begin
        first_group = 16'(1) << g;
        first_index = 4'(g);
      end
    end
  end

  assign search = active && !group_valid;
  assign stop = count == limit || !(|candidate_groups);

  // row search within the group
  logic [7:0] group_bits;
  logic [7:0] first_bit;
  logic [2:0] bit_index;
  logic found;

  always_comb begin
    group_bits = '0;
    for (int g = 0; g < 16; g++) begin
      if (group_onehot[g]) begin
        group_bits |= group_phase ? no_valid[8*g +: 8] : candidate[8*g +: 8];
      end
    end
  end

  always_comb begin
    first_bit = '0;
    bit_index = '0;
    for (int b = 7; b >= 0; b--) begin
      if (group_bits[b]) begin
        first_bit = 8'(1) << b;
        bit_index = 3'(b);
      end
    end
  end

  assign found = group_valid && (!erasure_valid || take);

  assign clear_valid = found;
  assign clear_group = group_onehot;
  assign clear_bit = first_bit;

  always_ff @(posedge clk) begin
    if (!rst_n || level_start) begin
      active <= 1'b0;
      group_valid <= 1'b0;
      erasure_valid <= 1'b0;
      exhausted <= 1'b0;
      overflow <= 1'b0;
      count <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (search && stop) begin
        active <= 1'b0;
        exhausted <= 1'b1;
        overflow <= count == limit && |candidate_groups;
      end
      if (search && !stop) begin
        group_valid <= 1'b1;
      end else if (found) begin
        group_valid <= 1'b0;
      end
      if (found) begin
        erasure_valid <= 1'b1;
        count <= count + 6'd1;
      end else if (take) begin
        erasure_valid <= 1'b0;
      end
    end
  end

  logic group_clk;

  gcd_clock_gate u_group_gate (
    .clk(clk),
    .enable(search),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_phase <= phase;
    group_onehot <= first_group;
    group_index <= first_index;
  end

  always_ff @(posedge clk) begin
    if (found) begin
      erasure_row <= {group_index, bit_index};
    end
  end

endmodule
