// Flip list of a candidate: its flipped least reliable positions that the
// algebraic decoder did not undo, then its algebraic positions that are not
// flipped least reliable positions, packed from entry 0 with the count.
module gcd_flip_list (
  input  logic [27:0] entry,
  input  logic [27:0] lrb_position,
  output logic [51:0] flip_list
);

  logic valid;
  logic [1:0] count;
  logic [2:0][6:0] algebraic;
  logic [3:0] pattern;
  logic [6:0][6:0] position;
  logic [6:0] keep;
  logic [48:0] packed_positions;
  logic [2:0] kept;

  assign valid = entry[27];
  assign count = entry[26:25];
  assign algebraic = entry[24:4];
  assign pattern = entry[3:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      position[k] = lrb_position[7 * k +: 7];
      keep[k] = valid & pattern[k];
      for (int m = 0; m < 3; m++) begin
        if (2'(m) < count && algebraic[m] == position[k]) begin
          keep[k] = 1'b0;
        end
      end
    end
    for (int m = 0; m < 3; m++) begin
      position[4 + m] = algebraic[m];
      keep[4 + m] = valid & (2'(m) < count);
      for (int k = 0; k < 4; k++) begin
        if (pattern[k] && algebraic[m] == position[k]) begin
          keep[4 + m] = 1'b0;
        end
      end
    end
  end

  // each kept position goes to the entry after the kept ones before it
  logic [6:0][2:0] index;

  always_comb begin
    for (int s = 0; s < 7; s++) begin
      index[s] = '0;
      for (int t = 0; t < s; t++) begin
        index[s] = index[s] + {2'd0, keep[t]};
      end
    end
  end

  assign kept = index[6] + {2'd0, keep[6]};

  always_comb begin
    for (int e = 0; e < 7; e++) begin
      packed_positions[7 * e +: 7] = '0;
      for (int s = e; s < 7; s++) begin
        if (keep[s] && index[s] == 3'(e)) begin
          packed_positions[7 * e +: 7] = packed_positions[7 * e +: 7] | position[s];
        end
      end
    end
  end

  assign flip_list = {kept, packed_positions};

endmodule
