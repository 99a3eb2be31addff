// Read merge: framing, LLR mapping, fill beats and slot back-pressure

module tb_merge;

  logic clk = 1'b0;

  always #588 clk = ~clk;

  // design
  logic rst_n = 1'b0;
  logic nd_valid = 1'b0;
  logic nd_ready;
  logic nd_sof = 1'b0;
  logic [63:0] nd_data = '0;
  logic [23:0] cfg_llr;
  logic [31:0] cfg_weight;
  logic [23:0] cfg_threshold;
  logic [1:0] slot_free = 2'b11;
  logic claim_valid;
  logic claim_slot;
  logic [31:0] claim_weight;
  logic [23:0] claim_threshold;
  logic fill_done;
  logic fill_done_slot;
  logic [3:0] fill_valid;
  logic fill_slot;
  logic [4:0] fill_row;
  logic fill_half;
  logic [191:0] fill_data;
  logic [15:0] frame_errors;

  gcd_merge u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .nd_valid(nd_valid),
    .nd_ready(nd_ready),
    .nd_sof(nd_sof),
    .nd_data(nd_data),
    .cfg_llr(cfg_llr),
    .cfg_weight(cfg_weight),
    .cfg_threshold(cfg_threshold),
    .slot_free(slot_free),
    .claim_valid(claim_valid),
    .claim_slot(claim_slot),
    .claim_weight(claim_weight),
    .claim_threshold(claim_threshold),
    .fill_done(fill_done),
    .fill_done_slot(fill_done_slot),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_row(fill_row),
    .fill_half(fill_half),
    .fill_data(fill_data),
    .frame_errors(frame_errors)
  );

  // checking
  int errors = 0;
  int checks = 0;

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL at %0t ps: %s", $time, what);
      end
    end
  endtask

  // reference merge of one read 3 word into a fill beat
  typedef struct {
    int partition;
    logic slot;
    logic [4:0] row;
    logic half;
    logic [191:0] data;
  } beat_t;

  function automatic logic [191:0] merge_word(input logic [23:0] llr_table, input logic [63:0] read1,
                                              input logic [63:0] read2, input logic [63:0] read3);
    logic [191:0] beat;
    for (int b = 0; b < 64; b++) begin
      int index;
      logic [2:0] entry;
      index = 4 * read1[b] + 2 * read2[b] + read3[b];
      entry = llr_table[3 * index +: 3];
      beat[b] = entry[2];
      beat[64 + b] = entry[0];
      beat[128 + b] = entry[1];
    end
    return beat;
  endfunction

  beat_t expected[$];
  logic expected_done_slot[$];
  logic [55:0] expected_claim[$];

  // fill beats and codeword events, watched on the falling edge
  int beats_seen = 0;
  int done_seen = 0;
  int window[4][$];
  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      check($countones(fill_valid) <= 1, "one fill beat at a time");
      for (int p = 0; p < 4; p++) begin
        if (fill_valid[p]) begin
          beat_t e;
          beats_seen++;
          window[p].push_back(cycle);
          while (window[p][0] <= cycle - 8) begin
            void'(window[p].pop_front());
          end
          check(window[p].size() <= 2, $sformatf("at most two beats in eight cycles to partition %0d", p));
          if (expected.size() == 0) begin
            check(1'b0, "unexpected fill beat");
          end else begin
            e = expected.pop_front();
            check(p == e.partition && fill_slot == e.slot && fill_row == e.row && fill_half == e.half,
                  $sformatf("beat address: partition %0d slot %0d row %0d half %0d, expected %0d %0d %0d %0d",
                            p, fill_slot, fill_row, fill_half, e.partition, e.slot, e.row, e.half));
            check(fill_data == e.data, $sformatf("beat data, partition %0d row %0d half %0d", p, e.row, e.half));
          end
        end
      end
      if (fill_done) begin
        done_seen++;
        check(expected.size() == 0, "fill done after the last beat");
        if (expected_done_slot.size() == 0) begin
          check(1'b0, "unexpected fill done");
        end else begin
          check(fill_done_slot == expected_done_slot.pop_front(), "fill done slot");
        end
      end
    end
  end

  // slot model: claims take a slot, the test releases it
  logic [1:0] busy = 2'b00;
  logic next_claim_slot = 1'b0;
  int release_delay = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      busy = 2'b00;
      next_claim_slot = 1'b0;
    end else if (claim_valid) begin
      check(claim_slot == next_claim_slot, "claims alternate between slots");
      check(!busy[claim_slot], "claim of a free slot");
      if (expected_claim.size() == 0) begin
        check(1'b0, "unexpected claim");
      end else begin
        check({claim_threshold, claim_weight} == expected_claim.pop_front(), "claimed configuration is the sample at nd_sof");
      end
      busy[claim_slot] = 1'b1;
      next_claim_slot = ~claim_slot;
      if (release_delay >= 0) begin
        fork
          begin
            automatic logic slot = claim_slot;
            repeat (release_delay) @(negedge clk);
            busy[slot] = 1'b0;
          end
        join_none
      end
    end
    slot_free = ~busy;
  end

  // host, driving on the falling edge; nd_ready is stable there
  int accepted_in_reset = 0;

  always @(negedge clk) begin
    if (!u_merge.unit_rst_n && nd_ready) begin
      accepted_in_reset++;
    end
  end

  task automatic send_word(input logic [63:0] data, input logic sof, input int gap);
    repeat (gap) @(negedge clk);
    nd_valid = 1'b1;
    nd_data = data;
    nd_sof = sof;
    while (!nd_ready) @(negedge clk);
    @(negedge clk);
    nd_valid = 1'b0;
    nd_sof = 1'b0;
    nd_data = 'x;
  endtask

  // A codeword: random reads, expected beats built from the configuration
  // that is in the registers when its first word goes in.
  logic fill_slot_model = 1'b0;
  logic [23:0] sample_llr_model;

  task automatic send_codeword(input int max_gap, input logic stray_sof, input int words = 768);
    logic [63:0] read1[256];
    logic [63:0] read2[256];
    logic [63:0] word;
    for (int w = 0; w < words; w++) begin
      int gap;
      gap = (max_gap > 0) ? $urandom_range(max_gap) : 0;
      word = {$urandom, $urandom};
      if (w < 256) begin
        read1[w] = word;
      end else if (w < 512) begin
        read2[w - 256] = word;
      end
      repeat (gap) @(negedge clk);
      if (w == 0) begin
        expected_claim.push_back({cfg_threshold, cfg_weight});
      end
      if (w >= 512) begin
        beat_t e;
        int i;
        i = w - 512;
        e.partition = (i >> 1) & 3;
        e.slot = fill_slot_model;
        e.row = 5'(i >> 3);
        e.half = i[0];
        e.data = merge_word(sample_llr_model, read1[i], read2[i], word);
        expected.push_back(e);
      end
      if (w == 0) begin
        sample_llr_model = cfg_llr;
      end
      // nd_sof within a codeword is ignored
      send_word(word, w == 0 || (stray_sof && w % 97 == 5), 0);
      if (w == 0) begin
        // a register write right after the first word must not reach this codeword
        cfg_llr = {$urandom} & 24'hFFFFFF;
        cfg_weight = $urandom;
        cfg_threshold = {$urandom} & 24'hFFFFFF;
      end
    end
    if (words == 768) begin
      expected_done_slot.push_back(fill_slot_model);
      fill_slot_model = ~fill_slot_model;
    end
  endtask

  initial begin
    int beats_before;
    logic watch_done;

    cfg_llr = {12'h0F68, 12'h084B};
    cfg_weight = 32'h0804_0201;
    cfg_threshold = 24'h02_0202;

    // reset
    repeat (10) @(negedge clk);
    check(nd_ready == 1'b0, "nd_ready low in reset");
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(nd_ready == 1'b1, "nd_ready high after reset");

    // words before the first nd_sof are dropped and counted
    for (int k = 0; k < 5; k++) begin
      send_word({$urandom, $urandom}, 1'b0, k);
    end
    repeat (3) @(negedge clk);
    check(frame_errors == 16'd5, $sformatf("FRAME_ERRORS %0d after five stray words", frame_errors));

    // back to back, reset table, then random tables with gaps and stray nd_sof
    send_codeword(0, 1'b0);
    send_codeword(3, 1'b1);
    send_codeword(0, 1'b1);
    repeat (10) @(negedge clk);
    check(frame_errors == 16'd5, "no frame errors inside codewords");
    check(expected.size() == 0, "all beats of three codewords seen");
    check(done_seen == 3, "three fill done pulses");

    // a stray word between codewords
    send_word(64'h0, 1'b0, 0);
    repeat (3) @(negedge clk);
    check(frame_errors == 16'd6, "stray word between codewords counted");

    // Back-pressure: both slots held, so the third read of the next codeword
    // must wait at its first word until the test frees a slot.
    release_delay = -1;
    busy = 2'b11;
    watch_done = 1'b0;
    fork
      begin
        // wait until word 512 is offered and refused
        while (!(nd_valid && !nd_ready && u_merge.count_q == 10'd512)) @(negedge clk);
        beats_before = beats_seen;
        repeat (300) begin
          @(negedge clk);
          check(!nd_ready, "nd_ready low at read 3 while no slot is free");
        end
        check(beats_seen == beats_before, "no fill beat while waiting for a slot");
        busy = 2'b00;
        slot_free = 2'b11;
        repeat (4) @(negedge clk);
        check(nd_ready, "nd_ready back within four cycles of a free slot");
        watch_done = 1'b1;
      end
    join_none
    send_codeword(0, 1'b0);
    wait (watch_done);
    release_delay = 0;
    busy = 2'b00;
    repeat (10) @(negedge clk);
    check(expected.size() == 0, "all beats after back-pressure");

    // slot released late: each codeword waits at word 512 for a while
    release_delay = 2000;
    send_codeword(1, 1'b0);
    send_codeword(0, 1'b0);
    send_codeword(0, 1'b0);
    repeat (2100) @(negedge clk);
    check(expected.size() == 0, "all beats with late releases");
    release_delay = 0;

    // reset in the middle of read 2 and read 3, then clean codewords
    for (int stop = 0; stop < 2; stop++) begin
      send_codeword(0, 1'b0, 300 + 300 * stop);
      repeat (5) @(negedge clk);
      check(expected.size() == 0, $sformatf("beats before reset %0d", stop));
      rst_n = 1'b0;
      expected.delete();
      expected_done_slot.delete();
      expected_claim.delete();
      fill_slot_model = 1'b0;
      repeat (64) begin
        @(negedge clk);
        check(!nd_ready, "nd_ready low during reset");
      end
      check(fill_valid == 4'b0000, "no fill beat in reset");
      rst_n = 1'b1;
      check(frame_errors == 16'd0, "FRAME_ERRORS back to 0");
      send_codeword(0, 1'b0);
      repeat (10) @(negedge clk);
      check(expected.size() == 0, $sformatf("all beats after reset %0d", stop));
    end

    check(accepted_in_reset == 0, "nd_ready never high in reset");
    check(beats_seen > 0, "beats checked");

    if (errors == 0) begin
      $display("PASS tb_merge: %0d checks, %0d fill beats", checks, beats_seen);
    end else begin
      $display("FAIL tb_merge: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

  initial begin
    #100_000_000;
    $display("FAIL tb_merge: time limit");
    $finish;
  end

endmodule
