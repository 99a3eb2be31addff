// Correction and egress. Rows 0 to 127 are taken in order, row r from
// partition r mod 4, into one row register, and each leaves as two words
// with its flip list applied. A two-word queue at the hs_ pins gives the
// row register a ready known one cycle ahead, so that the cw_ readies come
// from registers and the port still moves a word every cycle.
module gcd_egress (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [3:0] cw_valid,
  output logic [3:0] cw_ready,
  input  logic [3:0][127:0] cw_data,
  input  logic [3:0][48:0] cw_flip,
  input  logic [3:0][2:0] cw_count,
  input  logic [3:0] cw_kept,

  output logic hs_valid,
  input  logic hs_ready,
  output logic hs_last,
  output logic [63:0] hs_data,
  output logic [15:0] hs_status,

  input  logic [1:0][2:0] slot_fail,
  output logic release_valid,
  output logic release_slot,

  output logic [15:0] codeword_count,
  output logic [15:0] fail_count
);

  // The synchronized core reset is registered once more here, at the
  // south end, so that its long route gets a cycle of its own and the port
  // handshake is gated from a local flop. The register is kept because
  // flat synthesis merged it with the other core reset registers, which
  // gated hs_valid from the middle of the column.
  logic unit_rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // row register and word queue state
  logic [3:0] ready_q;
  logic [6:0] next_row_q;
  logic row_valid_q;
  logic row_half_q;
  logic row_first_q;
  logic row_last_q;
  logic [127:0] row_data_q;
  logic [48:0] row_flip_q;
  logic [2:0] row_count_q;
  logic row_kept_q;
  logic head_valid_q;
  logic head_last_q;
  logic [63:0] head_data_q;
  logic [15:0] head_status_q;
  logic skid_valid_q;
  logic skid_last_q;
  logic [63:0] skid_data_q;
  logic [15:0] skid_status_q;

  // handshakes
  logic take;
  logic push;
  logic pop;
  logic row_drained;

  assign take = |(ready_q & cw_valid);
  assign push = row_valid_q & ~(head_valid_q & skid_valid_q);
  assign pop = head_valid_q & hs_ready;
  assign row_drained = push & row_half_q;

  // next state for the ready promise
  logic row_valid_next;
  logic row_half_next;
  logic head_valid_next;
  logic skid_valid_next;
  logic [6:0] next_row_next;
  logic row_free_next;

  assign row_valid_next = take | (row_valid_q & ~row_drained);
  assign row_half_next = take ? 1'b0 : (row_half_q | push);
  assign head_valid_next = head_valid_q ? (~pop | skid_valid_q | push) : push;
  assign skid_valid_next = skid_valid_q ? (~pop | push) : (push & head_valid_q & ~pop);
  assign next_row_next = take ? next_row_q + 7'd1 : next_row_q;

  // A new row may be offered for the next cycle when the row register will
  // be empty then, or will push its second word then.
  assign row_free_next = ~row_valid_next | (row_half_next & ~(head_valid_next & skid_valid_next));

  // codeword position
  logic egress_slot_q;
  logic [2:0] fail_q;
  logic [7:0] kept_count_q;
  logic [1:0][2:0] slot_fail_q;
  logic release_q;
  logic release_slot_q;
  logic take_last;

  assign take_last = take & (next_row_q == 7'd127);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      ready_q <= 4'b0000;
      next_row_q <= '0;
      row_valid_q <= 1'b0;
      row_half_q <= 1'b0;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      egress_slot_q <= 1'b0;
      release_q <= 1'b0;
    end else begin
      ready_q <= {4{row_free_next}} & (4'b0001 << next_row_next[1:0]);
      next_row_q <= next_row_next;
      row_valid_q <= row_valid_next;
      row_half_q <= row_half_next;
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
      release_q <= take_last;
      if (take_last) begin
        egress_slot_q <= ~egress_slot_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_fail_q <= slot_fail;
    release_slot_q <= egress_slot_q;
  end

  assign release_valid = release_q;
  assign release_slot = release_slot_q;

  // The slot's level failures are final long before its last row, and the
  // next codeword of that slot cannot start decoding before this release.
  logic fail_clock;

  gcd_clock_gate u_fail_gate (
    .clk(clk),
    .enable(take_last),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(fail_clock)
  );

  always_ff @(posedge fail_clock) begin
    fail_q <= slot_fail_q[egress_slot_q];
  end

  // row register
  logic row_clock;
  logic [1:0] source;

  assign source = next_row_q[1:0];

  gcd_clock_gate u_row_gate (
    .clk(clk),
    .enable(take),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_first_q <= (next_row_q == 7'd0);
    row_last_q <= (next_row_q == 7'd127);
    row_data_q <= cw_data[source];
    row_flip_q <= cw_flip[source];
    row_count_q <= cw_count[source];
    row_kept_q <= cw_kept[source];
  end

  // rows that keep their hard decision, counted as their first word leaves
  logic kept_clock;

  gcd_clock_gate u_kept_gate (
    .clk(clk),
    .enable(push & ~row_half_q),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(kept_clock)
  );

  always_ff @(posedge kept_clock) begin
    kept_count_q <= (row_first_q ? 8'd0 : kept_count_q) + {7'd0, row_kept_q};
  end

  // flip list applied to the half in the row register
  logic [63:0] flip_mask;
  logic [63:0] word;

  always_comb begin
    flip_mask = '0;
    for (int k = 0; k < 7; k++) begin
      logic [6:0] position;
      logic entry_valid;
      position = row_flip_q[7 * k +: 7];
      entry_valid = (k < row_count_q) && !row_kept_q && (position[6] == row_half_q);
      for (int j = 0; j < 64; j++) begin
        flip_mask[j] = flip_mask[j] ^ (entry_valid && position[5:0] == 6'(j));
      end
    end
  end

  assign word = (row_half_q ? row_data_q[127:64] : row_data_q[63:0]) ^ flip_mask;

  // status on word 255
  logic word_last;
  logic [15:0] status;
  logic uncorrectable;

  assign word_last = row_last_q & row_half_q;
  assign uncorrectable = (fail_q != 3'b000) | (kept_count_q != 8'd0);
  assign status = word_last ? {codeword_count[3:0], uncorrectable, fail_q, kept_count_q} : 16'h0000;

  // word queue, the head drives the hs_ pins
  logic head_load;
  logic skid_load;
  logic head_clock;
  logic skid_clock;

  assign head_load = (pop | ~head_valid_q) & (skid_valid_q | push);
  assign skid_load = push & head_valid_q & (skid_valid_q | ~pop);

  gcd_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .rst_n(unit_rst_n),
    .scan_en(scan_en),
    .clk_gated(head_clock)
  );

  gcd_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(skid_clock)
  );

  always_ff @(posedge head_clock) begin
    if (!unit_rst_n) begin
      head_last_q <= 1'b0;
      head_status_q <= 16'h0000;
    end else begin
      head_last_q <= skid_valid_q ? skid_last_q : word_last;
      head_status_q <= skid_valid_q ? skid_status_q : status;
    end
  end

  always_ff @(posedge head_clock) begin
    head_data_q <= skid_valid_q ? skid_data_q : word;
  end

  always_ff @(posedge skid_clock) begin
    skid_last_q <= word_last;
    skid_data_q <= word;
    skid_status_q <= status;
  end

  assign cw_ready = ready_q;
  assign hs_valid = head_valid_q & unit_rst_n;
  assign hs_last = head_last_q;
  assign hs_data = head_data_q;
  assign hs_status = head_status_q;

  // delivered and failed codewords, counted a cycle after the last word
  logic taken_last_q;
  logic taken_fail_q;
  logic count_clock;
  logic [15:0] codeword_count_q;
  logic [15:0] fail_count_q;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      taken_last_q <= 1'b0;
      taken_fail_q <= 1'b0;
    end else begin
      taken_last_q <= pop & head_last_q;
      taken_fail_q <= pop & head_last_q & head_status_q[11];
    end
  end

  gcd_clock_gate u_count_gate (
    .clk(clk),
    .enable(taken_last_q),
    .rst_n(unit_rst_n),
    .scan_en(scan_en),
    .clk_gated(count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!unit_rst_n) begin
      codeword_count_q <= '0;
      fail_count_q <= '0;
    end else begin
      codeword_count_q <= codeword_count_q + 16'd1;
      fail_count_q <= fail_count_q + {15'd0, taken_fail_q};
    end
  end

  assign codeword_count = codeword_count_q;
  assign fail_count = fail_count_q;

endmodule
