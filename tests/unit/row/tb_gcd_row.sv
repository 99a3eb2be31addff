// Row partition testbench: plays the top and the outer partition around one gcd_row.
`timescale 1ns / 1ps

module tb_gcd_row;

  import gcd_pkg::*;

  localparam int MAX_CODEWORDS = 16;
  localparam int ROWS = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // DUT ports
  logic scan_en = 1'b0;
  logic scan_out;
  logic [1:0] seq_index;
  logic seq_start = 1'b0;
  logic [1:0] seq_level = 2'd1;
  logic seq_slot = 1'b0;
  logic seq_done;
  logic [31:0] cfg_weight = '0;
  logic llr_valid = 1'b0;
  logic llr_slot = 1'b0;
  logic [4:0] llr_row = '0;
  logic llr_half = 1'b0;
  logic [191:0] llr_data = '0;
  logic lbl_valid = 1'b0;
  logic [1:0] lbl_level = '0;
  logic [3:0] lbl_group = '0;
  logic [63:0] lbl_label = '0;
  logic [15:0] lbl_choice = '0;
  logic rel_valid;
  logic [4:0] rel_row;
  logic [7:0] rel_best;
  logic rel_best_valid;
  logic [7:0] rel_second;
  logic rel_second_valid;
  logic [7:0] rel_reliability;
  logic cw_valid;
  logic cw_ready = 1'b0;
  logic [4:0] cw_row;
  logic [127:0] cw_data;
  logic [48:0] cw_flip;
  logic [2:0] cw_count;
  logic cw_kept;

  gcd_row dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(1'b0),
    .scan_out(scan_out),
    .seq_index(seq_index),
    .seq_start(seq_start),
    .seq_level(seq_level),
    .seq_slot(seq_slot),
    .seq_done(seq_done),
    .cfg_weight(cfg_weight),
    .llr_valid(llr_valid),
    .llr_slot(llr_slot),
    .llr_row(llr_row),
    .llr_half(llr_half),
    .llr_data(llr_data),
    .lbl_valid(lbl_valid),
    .lbl_level(lbl_level),
    .lbl_group(lbl_group),
    .lbl_label(lbl_label),
    .lbl_choice(lbl_choice),
    .rel_valid(rel_valid),
    .rel_row(rel_row),
    .rel_best(rel_best),
    .rel_best_valid(rel_best_valid),
    .rel_second(rel_second),
    .rel_second_valid(rel_second_valid),
    .rel_reliability(rel_reliability),
    .cw_valid(cw_valid),
    .cw_ready(cw_ready),
    .cw_row(cw_row),
    .cw_data(cw_data),
    .cw_flip(cw_flip),
    .cw_count(cw_count),
    .cw_kept(cw_kept)
  );

  // Vectors

  logic [31:0] weights_mem [MAX_CODEWORDS];
  logic [191:0] fill_mem [MAX_CODEWORDS * ROWS * 2];
  logic [79:0] label_mem [MAX_CODEWORDS * 3 * 16];
  logic [25:0] report_mem [MAX_CODEWORDS * 3 * ROWS];
  logic [215:0] context_mem [MAX_CODEWORDS * 3 * ROWS];
  logic [255:0] context_magnitude_mem [MAX_CODEWORDS * 3 * ROWS];
  logic [180:0] egress_mem [MAX_CODEWORDS * ROWS];

  int codewords;
  int partition;
  int seed;
  int ready_low;
  int fast;
  int errors = 0;
  int checks = 0;
  string dir;

  // progress shared by the processes
  int filled = 0;
  int decoded = 0;
  int egressed = 0;
  int decode_codeword = 0;
  int decode_level = 0;
  int report_index = 0;
  int done_count = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // stretched periods of the row control
  longint stretched = 0;

  always @(posedge clk) begin
    if (dut.u_ctrl.running && dut.u_ctrl.extension) begin
      stretched <= stretched + 1;
    end
  end

  function automatic int pick(int low, int high);
    return low + ($urandom % (high - low + 1));
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Fill: half 0 then half 1 of each row, at most two beats in any eight
  // cycles, with the tightest spacing taken now and then.
  int fill_back_to_back = 0;

  task automatic fill_codeword(int n);
    int beat_cycle [$];
    for (int q = 0; q < ROWS; q++) begin
      for (int half = 0; half < 2; half++) begin
        int wait_cycles;
        if (fast) begin
          wait_cycles = 0;
        end else begin
          wait_cycles = ($urandom % 4 == 0) ? 0 : pick(0, 6);
        end
        repeat (wait_cycles) @(negedge clk);
        // at most two beats in any eight cycles
        while (beat_cycle.size() >= 2 && cycle - beat_cycle[beat_cycle.size() - 2] < 8) begin
          @(negedge clk);
        end
        if (half == 0 && beat_cycle.size() > 0 && cycle - beat_cycle[beat_cycle.size() - 1] == 1) begin
          fill_back_to_back++;
        end
        llr_valid = 1'b1;
        llr_slot = 1'(n % 2);
        llr_row = 5'(q);
        llr_half = 1'(half);
        llr_data = fill_mem[(n * ROWS + q) * 2 + half];
        beat_cycle.push_back(int'(cycle));
        @(negedge clk);
        llr_valid = 1'b0;
        llr_data = {6{32'hdeadbeef}};
      end
    end
  endtask

  initial begin : fill_process
    wait (rst_n);
    for (int n = 0; n < codewords; n++) begin
      // a slot is free again once egress has taken the codeword before
      wait (n < 2 || egressed >= n - 1);
      @(negedge clk);
      fill_codeword(n);
      filled = n + 1;
    end
  end

  // Decode: the level sequence of the top with an outer partition that
  // answers after a random delay.
  task automatic send_labels(int n, int level);
    for (int g = 0; g < 16; g++) begin
      logic [79:0] beat;
      if (!fast) begin
        repeat (pick(0, 2)) @(negedge clk);
      end
      beat = label_mem[(n * 3 + level - 1) * 16 + g];
      lbl_valid = 1'b1;
      lbl_level = 2'(level);
      lbl_group = 4'(g);
      lbl_label = beat[79:16];
      lbl_choice = beat[15:0];
      @(negedge clk);
      lbl_valid = 1'b0;
    end
  endtask

  longint level_cycles [3];
  longint level_stretched [3];
  int level_runs [3];

  initial begin : decode_process
    wait (rst_n);
    for (int n = 0; n < codewords; n++) begin
      wait (filled > n);
      @(negedge clk);
      cfg_weight = weights_mem[n];
      for (int level = 1; level <= 3; level++) begin
        longint start_cycle;
        longint start_stretched;
        decode_codeword = n;
        decode_level = level;
        report_index = 0;
        done_count = 0;
        seq_start = 1'b1;
        seq_level = 2'(level);
        seq_slot = 1'(n % 2);
        start_cycle = cycle;
        start_stretched = stretched;
        @(negedge clk);
        seq_start = 1'b0;
        fork
          begin
            wait (done_count > 0);
          end
          begin
            repeat (4000) @(negedge clk);
            fail($sformatf("codeword %0d level %0d: no seq_done", n, level));
          end
        join_any
        disable fork;
        level_cycles[level - 1] += cycle - start_cycle;
        level_stretched[level - 1] += stretched - start_stretched;
        level_runs[level - 1]++;
        if (!fast) begin
          repeat (pick(0, 40)) @(negedge clk);
        end
        send_labels(n, level);
        if (!fast) begin
          repeat (pick(0, 8)) @(negedge clk);
        end
      end
      decoded = n + 1;
    end
  end

  // Lane inputs of each row against the model's row context, at its first group
  int context_checks = 0;

  always @(negedge clk) begin
    if (rst_n && dut.issue_valid[0] && dut.issue_tag[5]) begin
      logic [215:0] expected;
      logic [215:0] seen;
      int q;
      q = int'(dut.issue_tag[4:0]);
      expected = context_mem[(decode_codeword * 3 + decode_level - 1) * ROWS + q];
      seen = {dut.issue_syndrome1, dut.issue_syndrome3, dut.issue_syndrome5, dut.issue_syndrome7,
              dut.issue_x_residual, dut.issue_parity, dut.issue_lrb_position, dut.issue_lrb_c1,
              dut.issue_lrb_c3, dut.issue_lrb_c5, dut.issue_lrb_c7, dut.issue_lrb_cx, dut.issue_lrb_weight};
      context_checks++;
      if (seen != expected) begin
        fail($sformatf("codeword %0d level %0d row %0d: lane inputs %054h, expected %054h",
                       decode_codeword, decode_level, q, seen, expected));
      end
      if (dut.u_ctrl.u_context.context_magnitude[dut.issue_context] != context_magnitude_mem[
            (decode_codeword * 3 + decode_level - 1) * ROWS + q]) begin
        fail($sformatf("codeword %0d level %0d row %0d: context magnitudes differ", decode_codeword,
                       decode_level, q));
      end
    end
  end

  // Reports in row order, seq_done with the last
  always @(negedge clk) begin
    if (rst_n && rel_valid) begin
      logic [25:0] expected;
      logic [25:0] seen;
      expected = report_mem[(decode_codeword * 3 + decode_level - 1) * ROWS + report_index];
      seen = {rel_best_valid, rel_best, rel_second_valid, rel_second, rel_reliability};
      checks++;
      if (report_index >= ROWS) begin
        fail("report beyond row 31");
      end else if (rel_row != 5'(report_index) || seen != expected) begin
        fail($sformatf("codeword %0d level %0d row %0d: report row %0d %07h, expected %07h",
                       decode_codeword, decode_level, report_index, rel_row, seen, expected));
      end
      if (seq_done != (report_index == ROWS - 1)) begin
        fail($sformatf("seq_done %0d with report %0d", seq_done, report_index));
      end
      report_index++;
    end else if (rst_n && seq_done) begin
      fail("seq_done without a report");
    end
    if (rst_n && seq_done) begin
      done_count++;
    end
  end

  // Egress with random back-pressure
  int egress_row = 0;
  int low_left = 0;

  // The ready set here is the one of the current cycle, so it is set
  // before the transfer check.
  always @(negedge clk) begin
    // ready: mostly high, with single low cycles and long low stretches
    if (fast || ready_low == 0) begin
      cw_ready = 1'b1;
    end else if (low_left > 0) begin
      low_left--;
      cw_ready = 1'b0;
    end else if ($urandom % 100 < ready_low) begin
      low_left = ($urandom % 8 == 0) ? pick(20, 300) : pick(0, 3);
      cw_ready = 1'b0;
    end else begin
      cw_ready = 1'b1;
    end

    if (rst_n && cw_valid && cw_ready) begin
      logic [180:0] expected;
      logic [7:0] seen [7];
      logic [7:0] want [7];
      expected = egress_mem[egressed * ROWS + egress_row];
      checks++;
      for (int k = 0; k < 7; k++) begin
        seen[k] = (k < cw_count) ? {1'b0, cw_flip[7 * k +: 7]} : 8'd255;
        want[k] = {1'b0, expected[7 * k +: 7]};
      end
      // flip lists are compared as sets
      seen.sort();
      if (cw_row != 5'(egress_row) || cw_data != expected[180:53] || cw_kept != expected[52]
          || cw_count != expected[51:49]) begin
        fail($sformatf("codeword %0d row %0d: egress row %0d kept %0d count %0d, expected kept %0d count %0d%s",
                       egressed, egress_row, cw_row, cw_kept, cw_count, expected[52], expected[51:49],
                       cw_data != expected[180:53] ? " (data differs)" : ""));
      end else begin
        for (int k = 0; k < 7; k++) begin
          if (k < cw_count && seen[k] != want[k]) begin
            fail($sformatf("codeword %0d row %0d: flip %0d is %0d, expected %0d",
                           egressed, egress_row, k, seen[k], want[k]));
          end
        end
      end
      egress_row++;
      if (egress_row == ROWS) begin
        egress_row = 0;
        egressed++;
      end
    end

  end

  // bank conflicts that the run must contain
  int fill_over_fetch = 0;
  int egress_over_fetch = 0;
  int fill_over_descriptor = 0;
  int descriptor_over_egress = 0;
  int contexts_full = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_store.fetch_request && dut.u_store.fill_write) fill_over_fetch++;
      if (dut.u_store.fetch_request && dut.u_store.egress_grant) egress_over_fetch++;
      if (dut.u_store.descriptor_request && dut.u_store.fill_write) fill_over_descriptor++;
      if (dut.u_store.egress_request && dut.u_store.descriptor_grant) descriptor_over_egress++;
      if (dut.u_ctrl.finder_on && !dut.u_ctrl.finder_copied && dut.u_ctrl.phase == 2'd3
          && !dut.u_ctrl.context_available) contexts_full++;
    end
  end

  // A descriptor that waits must be written before the next row's lists.
  always @(posedge clk) begin
    if (rst_n && dut.u_ctrl.describe[5] && dut.u_ctrl.descriptor_pending && !dut.u_ctrl.descriptor_grant) begin
      fail("descriptor overwritten before its write");
    end
  end

  initial begin : main
    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    if (!$value$plusargs("codewords=%d", codewords)) codewords = 8;
    if (!$value$plusargs("partition=%d", partition)) partition = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ready_low=%d", ready_low)) ready_low = 10;
    if (!$value$plusargs("fast=%d", fast)) fast = 0;
    void'($urandom(seed));
    seq_index = 2'(partition);
    $readmemh({dir, "/weights.hex"}, weights_mem);
    $readmemh({dir, "/fill.hex"}, fill_mem);
    $readmemh({dir, "/labels.hex"}, label_mem);
    $readmemh({dir, "/reports.hex"}, report_mem);
    $readmemh({dir, "/contexts.hex"}, context_mem);
    $readmemh({dir, "/magnitudes.hex"}, context_magnitude_mem);
    $readmemh({dir, "/egress.hex"}, egress_mem);

    repeat (70) @(negedge clk);
    rst_n = 1'b1;

    fork
      begin
        wait (egressed == codewords);
      end
      begin
        repeat (codewords * 6000) @(negedge clk);
        fail($sformatf("timeout: %0d filled, %0d decoded, %0d egressed", filled, decoded, egressed));
      end
    join_any
    repeat (20) @(negedge clk);

    for (int level = 0; level < 3; level++) begin
      if (level_runs[level] > 0) begin
        $display("CYCLES level %0d row phase: %0d average over %0d, %0d of them stretched", level + 1,
                 level_cycles[level] / level_runs[level], level_runs[level],
                 level_stretched[level] / level_runs[level]);
      end
    end
    $display("COVER fill over fetch %0d, egress over fetch %0d, fill over descriptor %0d, descriptor over egress %0d, contexts full %0d, half 0 right after half 1 %0d",
             fill_over_fetch, egress_over_fetch, fill_over_descriptor, descriptor_over_egress, contexts_full,
             fill_back_to_back);
    if (fill_over_fetch == 0 || egress_over_fetch == 0) begin
      fail("no fill or egress conflict with the fetch in this run");
    end
    $display("CYCLES total %0d for %0d codewords, %0d stretched period cycles", cycle, codewords, stretched);
    if (context_checks != codewords * ROWS * 3) begin
      fail($sformatf("%0d lane input checks of %0d", context_checks, codewords * ROWS * 3));
    end
    if (errors == 0 && checks == codewords * ROWS * 4) begin
      $display("PASS partition %0d seed %0d: %0d report and egress checks, %0d lane input checks", partition,
               seed, checks, context_checks);
    end else begin
      $display("FAIL partition %0d seed %0d: %0d errors, %0d checks of %0d", partition, seed, errors,
               checks, codewords * ROWS * 4);
    end
    $finish;
  end

endmodule
