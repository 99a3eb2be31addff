// Read merge. Reads 1 and 2 of a codeword go into two stash SRAMs, and each
// word of read 3 is merged with the two stashed words of the same address
// into 64 LLRs, which leave as one fill beat for the row partition that owns
// the row. The framing counter runs at the port, so that nd_ready, the
// configuration sample and the slot claim are decided at the accepting edge.
module gcd_merge (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic nd_valid,
  output logic nd_ready,
  input  logic nd_sof,
  input  logic [63:0] nd_data,

  input  logic [23:0] cfg_llr,
  input  logic [31:0] cfg_weight,
  input  logic [23:0] cfg_threshold,

  input  logic [1:0] slot_free,
  output logic claim_valid,
  output logic claim_slot,
  output logic [31:0] claim_weight,
  output logic [23:0] claim_threshold,
  output logic fill_done,
  output logic fill_done_slot,

  output logic [3:0] fill_valid,
  output logic fill_slot,
  output logic [4:0] fill_row,
  output logic fill_half,
  output logic [191:0] fill_data,

  output logic [15:0] frame_errors
);

  localparam logic [9:0] FIRST_THIRD_WORD = 10'd512;
  localparam logic [9:0] LAST_WORD = 10'd767;

  // The synchronized core reset is registered once more here, at the
  // north band, so that its long route gets a cycle of its own and the port
  // handshake is gated from a local flop. The register is kept, since flat
  // synthesis merges equal registers across units.
  logic unit_rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // port stage
  logic ready_q;
  logic waiting_q;
  logic [9:0] count_q;
  logic fill_slot_q;
  logic [1:0] slot_free_q;
  logic accept;
  logic start;
  logic drop;
  logic advance;
  logic last_word;
  logic third_read_next;

  assign nd_ready = ready_q & unit_rst_n;
  assign accept = nd_valid & nd_ready;
  assign start = accept & waiting_q & nd_sof;
  assign drop = accept & waiting_q & ~nd_sof;
  assign advance = accept & (~waiting_q | nd_sof);
  assign last_word = (count_q == LAST_WORD);

  // The next word is the first of read 3: hold nd_ready low until its slot is free
  assign third_read_next = advance ? (count_q == FIRST_THIRD_WORD - 10'd1) : (count_q == FIRST_THIRD_WORD);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      ready_q <= 1'b0;
      waiting_q <= 1'b1;
      count_q <= '0;
      fill_slot_q <= 1'b0;
      slot_free_q <= 2'b00;
    end else begin
      ready_q <= ~(third_read_next & ~slot_free_q[fill_slot_q]);
      slot_free_q <= slot_free;
      if (advance) begin
        count_q <= last_word ? 10'd0 : count_q + 10'd1;
        waiting_q <= last_word;
      end
      if (advance && last_word) begin
        fill_slot_q <= ~fill_slot_q;
      end
    end
  end

  // configuration sample at the first word
  logic sample_clock;
  logic [23:0] sample_llr_q;
  logic [31:0] sample_weight_q;
  logic [23:0] sample_threshold_q;

  gcd_clock_gate u_sample_gate (
    .clk(clk),
    .enable(start),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sample_llr_q <= cfg_llr;
    sample_weight_q <= cfg_weight;
    sample_threshold_q <= cfg_threshold;
  end

  assign claim_weight = sample_weight_q;
  assign claim_threshold = sample_threshold_q;

  // accepted word
  logic word_valid_q;
  logic [9:0] word_index_q;
  logic word_slot_q;
  logic [63:0] word_data_q;
  logic claim_q;
  logic drop_q;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      word_valid_q <= 1'b0;
      claim_q <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      word_valid_q <= advance;
      claim_q <= advance & (count_q == FIRST_THIRD_WORD);
      drop_q <= drop;
    end
  end

  always_ff @(posedge clk) begin
    word_index_q <= count_q;
    word_slot_q <= fill_slot_q;
    word_data_q <= nd_data;
  end

  assign claim_valid = claim_q;
  assign claim_slot = word_slot_q;

  // stash SRAMs: read 1 and read 2 write, read 3 reads both
  logic [1:0] read_number;
  logic stash1_enable;
  logic stash2_enable;
  logic [63:0] stash1_data;
  logic [63:0] stash2_data;

  assign read_number = word_index_q[9:8];
  assign stash1_enable = word_valid_q & (read_number != 2'd1);
  assign stash2_enable = word_valid_q & (read_number != 2'd0);

  gcd_sram_256x64 u_stash1 (
    .clk(clk),
    .enable(stash1_enable),
    .write(read_number == 2'd0),
    .address(word_index_q[7:0]),
    .write_data(word_data_q),
    .read_data(stash1_data)
  );

  gcd_sram_256x64 u_stash2 (
    .clk(clk),
    .enable(stash2_enable),
    .write(read_number == 2'd1),
    .address(word_index_q[7:0]),
    .write_data(word_data_q),
    .read_data(stash2_data)
  );

  // The sample may be replaced by the next codeword's first word while the
  // last words of read 3 are still in the pipeline, so the merge uses its own
  // copy of the table, taken at the first word of read 3.
  logic table_clock;
  logic [23:0] table_q;

  gcd_clock_gate u_table_gate (
    .clk(clk),
    .enable(claim_q),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(table_clock)
  );

  always_ff @(posedge table_clock) begin
    table_q <= sample_llr_q;
  end

  // read 3 word, aligned with the stash read data
  logic third_enable;
  logic third_clock;
  logic third_valid_q;
  logic [63:0] third_data_q;
  logic [7:0] third_index_q;
  logic third_slot_q;

  assign third_enable = word_valid_q & word_index_q[9];

  gcd_clock_gate u_third_gate (
    .clk(clk),
    .enable(third_enable),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(third_clock)
  );

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      third_valid_q <= 1'b0;
    end else begin
      third_valid_q <= third_enable;
    end
  end

  always_ff @(posedge third_clock) begin
    third_data_q <= word_data_q;
    third_index_q <= word_index_q[7:0];
    third_slot_q <= word_slot_q;
  end

  // LLR lookup, index 4 * read1 + 2 * read2 + read3
  logic [63:0] hard;
  logic [63:0] magnitude0;
  logic [63:0] magnitude1;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      logic [2:0] index;
      logic [2:0] entry;
      index = {stash1_data[b], stash2_data[b], third_data_q[b]};
      entry = table_q[3 * index +: 3];
      hard[b] = entry[2];
      magnitude0[b] = entry[0];
      magnitude1[b] = entry[1];
    end
  end

  // fill beat register, row r to partition r mod 4 as local row r >> 2
  logic beat_clock;
  logic [3:0] fill_valid_q;
  logic fill_done_q;
  logic beat_slot_q;
  logic [4:0] beat_row_q;
  logic beat_half_q;
  logic [191:0] beat_data_q;

  gcd_clock_gate u_beat_gate (
    .clk(clk),
    .enable(third_valid_q),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(beat_clock)
  );

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      fill_valid_q <= 4'b0000;
      fill_done_q <= 1'b0;
    end else begin
      fill_valid_q <= {4{third_valid_q}} & (4'b0001 << third_index_q[2:1]);
      fill_done_q <= third_valid_q & (third_index_q == 8'hFF);
    end
  end

  always_ff @(posedge beat_clock) begin
    beat_slot_q <= third_slot_q;
    beat_row_q <= third_index_q[7:3];
    beat_half_q <= third_index_q[0];
    beat_data_q <= {magnitude1, magnitude0, hard};
  end

  assign fill_valid = fill_valid_q;
  assign fill_slot = beat_slot_q;
  assign fill_row = beat_row_q;
  assign fill_half = beat_half_q;
  assign fill_data = beat_data_q;
  assign fill_done = fill_done_q;
  assign fill_done_slot = beat_slot_q;

  // words dropped while waiting for nd_sof
  logic error_clock;
  logic [15:0] frame_errors_q;

  gcd_clock_gate u_error_gate (
    .clk(clk),
    .enable(drop_q),
    .rst_n(unit_rst_n),
    .scan_en(scan_en),
    .clk_gated(error_clock)
  );

  always_ff @(posedge error_clock) begin
    if (!unit_rst_n) begin
      frame_errors_q <= '0;
    end else begin
      frame_errors_q <= frame_errors_q + 16'd1;
    end
  end

  assign frame_errors = frame_errors_q;

endmodule
