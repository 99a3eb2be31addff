// Egress with the cw_ stations of rows 0 and 1: order, flips, status, counters
module tb_egress;

  logic clk = 1'b0;

  always #588 clk = ~clk;

  // design: rows 0 and 1 through stations, rows 2 and 3 direct
  logic rst_n = 1'b0;
  logic [3:0] row_valid = 4'b0000;
  logic [3:0] row_ready;
  logic [3:0][127:0] row_data;
  logic [3:0][48:0] row_flip;
  logic [3:0][2:0] row_count;
  logic [3:0] row_kept;
  logic [3:0] egress_valid;
  logic [3:0] egress_ready;
  logic [3:0][127:0] egress_data;
  logic [3:0][48:0] egress_flip;
  logic [3:0][2:0] egress_count;
  logic [3:0] egress_kept;
  logic hs_valid;
  logic hs_ready = 1'b0;
  logic hs_last;
  logic [63:0] hs_data;
  logic [15:0] hs_status;
  logic [1:0][2:0] slot_fail = '0;
  logic release_valid;
  logic release_slot;
  logic [15:0] codeword_count;
  logic [15:0] fail_count;

  for (genvar p = 0; p < 2; p++) begin : g_station
    gcd_cw_station u_station (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .in_valid(row_valid[p]),
      .in_ready(row_ready[p]),
      .in_data(row_data[p]),
      .in_flip(row_flip[p]),
      .in_count(row_count[p]),
      .in_kept(row_kept[p]),
      .out_valid(egress_valid[p]),
      .out_ready(egress_ready[p]),
      .out_data(egress_data[p]),
      .out_flip(egress_flip[p]),
      .out_count(egress_count[p]),
      .out_kept(egress_kept[p])
    );
  end

  assign egress_valid[3:2] = row_valid[3:2];
  assign row_ready[3:2] = egress_ready[3:2];
  assign egress_data[3:2] = row_data[3:2];
  assign egress_flip[3:2] = row_flip[3:2];
  assign egress_count[3:2] = row_count[3:2];
  assign egress_kept[3:2] = row_kept[3:2];

  gcd_egress u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cw_valid(egress_valid),
    .cw_ready(egress_ready),
    .cw_data(egress_data),
    .cw_flip(egress_flip),
    .cw_count(egress_count),
    .cw_kept(egress_kept),
    .hs_valid(hs_valid),
    .hs_ready(hs_ready),
    .hs_last(hs_last),
    .hs_data(hs_data),
    .hs_status(hs_status),
    .slot_fail(slot_fail),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .codeword_count(codeword_count),
    .fail_count(fail_count)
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

  // test plan: rows of each codeword, and the words they must give
  localparam int CODEWORDS = 12;

  logic [127:0] plan_data[CODEWORDS][128];
  logic [48:0] plan_flip[CODEWORDS][128];
  logic [2:0] plan_count[CODEWORDS][128];
  logic plan_kept[CODEWORDS][128];
  logic [2:0] plan_fail[CODEWORDS];
  logic [63:0] expected_data[$];
  logic [15:0] expected_status[$];
  int expected_failed = 0;

  function automatic logic [127:0] corrected(input logic [127:0] data, input logic [48:0] flip,
                                              input logic [2:0] count, input logic kept);
    logic [127:0] row;
    row = data;
    if (!kept) begin
      for (int k = 0; k < count; k++) begin
        row[flip[7 * k +: 7]] = ~row[flip[7 * k +: 7]];
      end
    end
    return row;
  endfunction

  task automatic make_plan();
    for (int c = 0; c < CODEWORDS; c++) begin
      int kept_rows;
      kept_rows = 0;
      plan_fail[c] = (c % 3 == 0) ? 3'(c) : 3'b000;
      for (int r = 0; r < 128; r++) begin
        logic [127:0] row;
        int positions[$];
        plan_data[c][r] = {$urandom, $urandom, $urandom, $urandom};
        plan_count[c][r] = 3'($urandom_range(7));
        plan_kept[c][r] = (c % 2 == 1) && ($urandom_range(15) == 0);
        plan_flip[c][r] = {$urandom, $urandom};
        // seven distinct positions, half of them in each word
        positions.delete();
        while (positions.size() < 7) begin
          int position;
          position = $urandom_range(127);
          if (!(position inside {positions})) begin
            positions.push_back(position);
          end
        end
        for (int k = 0; k < 7; k++) begin
          plan_flip[c][r][7 * k +: 7] = 7'(positions[k]);
        end
        kept_rows += plan_kept[c][r];
        row = corrected(plan_data[c][r], plan_flip[c][r], plan_count[c][r], plan_kept[c][r]);
        expected_data.push_back(row[63:0]);
        expected_data.push_back(row[127:64]);
        expected_status.push_back(16'h0000);
        if (r == 127) begin
          logic uncorrectable;
          uncorrectable = (plan_fail[c] != 0) || (kept_rows != 0);
          expected_status.push_back({4'(c), uncorrectable, plan_fail[c], 8'(kept_rows)});
          expected_failed += uncorrectable;
        end else begin
          expected_status.push_back(16'h0000);
        end
      end
    end
  endtask

  // Row partitions offer their rows in order, with random gaps. The fail bits
  // of a slot are those of its next codeword as soon as egress releases it.
  int max_gap = 3;

  task automatic row_source(input int p);
    for (int c = 0; c < CODEWORDS; c++) begin
      for (int q = 0; q < 32; q++) begin
        int r;
        r = 4 * q + p;
        repeat ((max_gap > 0) ? $urandom_range(max_gap) : 0) @(negedge clk);
        row_valid[p] = 1'b1;
        row_data[p] = plan_data[c][r];
        row_flip[p] = plan_flip[c][r];
        row_count[p] = plan_count[c][r];
        row_kept[p] = plan_kept[c][r];
        while (!row_ready[p]) @(negedge clk);
        @(negedge clk);
        row_valid[p] = 1'b0;
        row_data[p] = 'x;
      end
    end
  endtask

  int releases = 0;

  always @(negedge clk) begin
    if (release_valid) begin
      check(release_slot == releases[0], "releases alternate between slots");
      releases++;
      if (releases + 1 < CODEWORDS) begin
        slot_fail[release_slot] = plan_fail[releases + 1];
      end
    end
  end

  // host: random ready, outputs held while a word waits
  int ready_percent = 60;
  int words = 0;
  logic held_valid = 1'b0;
  logic [63:0] held_data;
  logic held_last;
  logic [15:0] held_status;

  always @(negedge clk) begin
    if (rst_n) begin
      if (held_valid) begin
        check(hs_valid && hs_data == held_data && hs_last == held_last && hs_status == held_status,
              "hs_ outputs stable until taken");
      end
      hs_ready = ($urandom_range(99) < ready_percent);
      if (hs_valid && hs_ready) begin
        logic [63:0] data;
        logic [15:0] status;
        data = expected_data.pop_front();
        status = expected_status.pop_front();
        check(hs_data == data, $sformatf("word %0d data", words));
        check(hs_status == status, $sformatf("word %0d status %04x, expected %04x", words, hs_status, status));
        check(hs_last == (words % 256 == 255), $sformatf("word %0d hs_last", words));
        words++;
      end
      held_valid = hs_valid & ~hs_ready;
      held_data = hs_data;
      held_last = hs_last;
      held_status = hs_status;
    end
  end

  initial begin
    int start;
    int cycles;

    make_plan();
    slot_fail[0] = plan_fail[0];
    slot_fail[1] = plan_fail[1];
    repeat (10) @(negedge clk);
    check(!hs_valid && row_ready == 4'b0000, "no handshake in reset");
    rst_n = 1'b1;

    // random gaps and random host readiness, then full speed for the last two
    fork
      row_source(0);
      row_source(1);
      row_source(2);
      row_source(3);
      begin
        while (words < 256 * (CODEWORDS - 2)) @(negedge clk);
        max_gap = 0;
        ready_percent = 100;
        while (words < 256 * (CODEWORDS - 1)) @(negedge clk);
        start = $time / 1176;
        while (words < 256 * CODEWORDS) @(negedge clk);
        cycles = $time / 1176 - start;
      end
    join
    repeat (5) @(negedge clk);

    check(expected_data.size() == 0, "every word delivered");
    check(codeword_count == 16'(CODEWORDS), $sformatf("CW_COUNT %0d", codeword_count));
    check(fail_count == 16'(expected_failed), $sformatf("FAIL_COUNT %0d, expected %0d", fail_count, expected_failed));
    check(releases == CODEWORDS, "one release per codeword");
    check(cycles <= 260, $sformatf("last codeword took %0d cycles at full speed", cycles));

    // reset clears the counters and the handshakes
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    check(!hs_valid && row_ready == 4'b0000, "no handshake in reset");
    repeat (10) @(negedge clk);
    check(codeword_count == 0 && fail_count == 0, "counters cleared by reset");

    if (errors == 0) begin
      $display("PASS tb_egress: %0d checks, %0d words, %0d cycles for a codeword at full speed", checks, words, cycles);
    end else begin
      $display("FAIL tb_egress: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

  initial begin
    #100_000_000;
    $display("FAIL tb_egress: time limit");
    $finish;
  end

endmodule
