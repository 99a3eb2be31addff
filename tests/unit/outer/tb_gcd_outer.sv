// Unit bench of gcd_outer: whole levels against the reference model's results
module tb_gcd_outer;

  localparam int MAX_JOBS = 256;
  localparam int TIMEOUT = 3000;
  localparam int RESET_CYCLES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic seq_start;
  logic [1:0] seq_level;
  logic seq_done;
  logic seq_fail;
  logic [23:0] cfg_threshold;
  logic [3:0] rel_valid;
  logic [3:0][4:0] rel_row;
  logic [3:0][7:0] rel_best;
  logic [3:0] rel_best_valid;
  logic [3:0][7:0] rel_second;
  logic [3:0] rel_second_valid;
  logic [3:0][7:0] rel_reliability;
  logic lbl_valid;
  logic [1:0] lbl_level;
  logic [3:0] lbl_group;
  logic [63:0] lbl_label;
  logic [15:0] lbl_choice;
  logic scan_out;

  gcd_outer dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .scan_out(scan_out),
    .seq_start(seq_start),
    .seq_level(seq_level),
    .seq_done(seq_done),
    .seq_fail(seq_fail),
    .cfg_threshold(cfg_threshold),
    .rel0_valid(rel_valid[0]),
    .rel0_row(rel_row[0]),
    .rel0_best(rel_best[0]),
    .rel0_best_valid(rel_best_valid[0]),
    .rel0_second(rel_second[0]),
    .rel0_second_valid(rel_second_valid[0]),
    .rel0_reliability(rel_reliability[0]),
    .rel1_valid(rel_valid[1]),
    .rel1_row(rel_row[1]),
    .rel1_best(rel_best[1]),
    .rel1_best_valid(rel_best_valid[1]),
    .rel1_second(rel_second[1]),
    .rel1_second_valid(rel_second_valid[1]),
    .rel1_reliability(rel_reliability[1]),
    .rel2_valid(rel_valid[2]),
    .rel2_row(rel_row[2]),
    .rel2_best(rel_best[2]),
    .rel2_best_valid(rel_best_valid[2]),
    .rel2_second(rel_second[2]),
    .rel2_second_valid(rel_second_valid[2]),
    .rel2_reliability(rel_reliability[2]),
    .rel3_valid(rel_valid[3]),
    .rel3_row(rel_row[3]),
    .rel3_best(rel_best[3]),
    .rel3_best_valid(rel_best_valid[3]),
    .rel3_second(rel_second[3]),
    .rel3_second_valid(rel_second_valid[3]),
    .rel3_reliability(rel_reliability[3]),
    .lbl_valid(lbl_valid),
    .lbl_level(lbl_level),
    .lbl_group(lbl_group),
    .lbl_label(lbl_label),
    .lbl_choice(lbl_choice)
  );

  // vectors
  logic [31:0] info [1];
  logic [47:0] jobs [MAX_JOBS];
  logic [47:0] reports [MAX_JOBS * 128];
  logic [79:0] expected [MAX_JOBS * 16];
  string folder;
  int job_count;

  // per-job state shared by driver and monitor
  int job;
  bit job_open;
  int beats;
  int job_errors;
  bit done_seen;
  int cycle;
  int last_report_cycle;
  int done_cycle;
  int stray_errors;
  int passed;
  int failed;
  int worst [1:3];
  int best [1:3];

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "missing +cases=<folder>");
    end
    $readmemh({folder, "/info.hex"}, info);
    $readmemh({folder, "/jobs.hex"}, jobs);
    $readmemh({folder, "/reports.hex"}, reports);
    $readmemh({folder, "/expect.hex"}, expected);
    job_count = int'(info[0]);
    if (job_count < 1 || job_count > MAX_JOBS) begin
      $fatal(1, "bad job count %0d", job_count);
    end
  end

  // cycle count
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (|rel_valid) begin
      last_report_cycle <= cycle;
    end
  end

  // monitor, sampled between edges
  always @(negedge clk) begin
    if (lbl_valid) begin
      if (!job_open) begin
        $display("ERROR: label beat outside a level");
        stray_errors++;
      end else if (done_seen) begin
        $display("ERROR job %0d: label beat after seq_done", job);
        job_errors++;
      end else begin
        logic [79:0] want;
        want = expected[16 * job + beats];
        if (lbl_group != 4'(beats) || lbl_level != jobs[job][25:24] || lbl_label != want[63:0] || lbl_choice != want[79:64]) begin
          $display("ERROR job %0d beat %0d: group %0d level %0d label %016h choice %04h, expected label %016h choice %04h",
                   job, beats, lbl_group, lbl_level, lbl_label, lbl_choice, want[63:0], want[79:64]);
          job_errors++;
        end
        beats++;
      end
    end
    if (seq_done) begin
      if (!job_open) begin
        $display("ERROR: seq_done outside a level");
        stray_errors++;
      end else if (done_seen) begin
        $display("ERROR job %0d: second seq_done", job);
        job_errors++;
      end else begin
        done_seen = 1'b1;
        done_cycle = cycle;
        if (beats != 16) begin
          $display("ERROR job %0d: seq_done after %0d beats", job, beats);
          job_errors++;
        end
        if (seq_fail != jobs[job][32]) begin
          $display("ERROR job %0d: seq_fail %0d, expected %0d", job, seq_fail, jobs[job][32]);
          job_errors++;
        end
      end
    end
  end

  // driver, changing inputs between edges
  initial begin
    int next;
    int sent;
    int offset;
    int level;
    int gap;
    int wait_cycles;
    int reset_delay;

    seq_start = 1'b0;
    seq_level = '0;
    cfg_threshold = '0;
    rel_valid = '0;
    job = 0;
    job_open = 1'b0;
    stray_errors = 0;
    passed = 0;
    failed = 0;
    for (int l = 1; l <= 3; l++) begin
      worst[l] = 0;
      best[l] = 1 << 30;
    end

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    next = 0;
    for (job = 0; job < job_count; job++) begin
      gap = int'(jobs[job][47:40]);
      level = int'(jobs[job][25:24]);
      reset_delay = jobs[job][33] ? 4 * int'(jobs[job][31:26]) : 0;
      repeat (gap) @(negedge clk);

      beats = 0;
      job_errors = 0;
      done_seen = 1'b0;
      job_open = 1'b1;
      seq_start = 1'b1;
      seq_level = 2'(level);
      cfg_threshold = jobs[job][23:0];
      @(negedge clk);
      seq_start = 1'b0;

      // reports at their cycles, counted from the seq_start cycle
      sent = 0;
      offset = 1;
      while (sent < 128) begin
        logic [3:0] valid;
        valid = '0;
        while (sent < 128 && int'(reports[next][44:33]) == offset) begin
          logic [47:0] word;
          int part;
          word = reports[next];
          part = int'(word[32:31]);
          valid[part] = 1'b1;
          rel_row[part] = word[30:26];
          rel_best[part] = word[25:18];
          rel_best_valid[part] = word[17];
          rel_second[part] = word[16:9];
          rel_second_valid[part] = word[8];
          rel_reliability[part] = word[7:0];
          next++;
          sent++;
        end
        rel_valid = valid;
        offset++;
        @(negedge clk);
      end
      rel_valid = '0;

      // reset in mid-level: the ports are quiet from the fourth edge on
      if (reset_delay != 0) begin
        repeat (reset_delay) @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        $display("job %0d: rst_n fell after %0d of 16 beats", job, beats);
        job_open = 1'b0;
        repeat (RESET_CYCLES - 4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        if (stray_errors == 0) begin
          passed++;
        end else begin
          failed++;
          $display("FAIL job %0d (level %0d, reset in mid-level)", job, level);
        end
        continue;
      end

      wait_cycles = 0;
      while (!done_seen && wait_cycles < TIMEOUT) begin
        @(negedge clk);
        wait_cycles++;
      end
      if (!done_seen) begin
        $display("ERROR job %0d: no seq_done within %0d cycles", job, TIMEOUT);
        job_errors++;
      end else begin
        if (done_cycle - last_report_cycle > worst[level]) begin
          worst[level] = done_cycle - last_report_cycle;
        end
        if (done_cycle - last_report_cycle < best[level]) begin
          best[level] = done_cycle - last_report_cycle;
        end
      end
      @(negedge clk);
      job_open = 1'b0;
      if (job_errors == 0) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL job %0d (level %0d)", job, level);
      end
    end

    // nothing may come out once the last level is done
    repeat (200) @(negedge clk);
    if (stray_errors != 0) begin
      failed++;
    end

    for (int l = 1; l <= 3; l++) begin
      $display("FIGURE outer_level%0d_cycles %0d (fastest %0d), last report to seq_done", l, worst[l], best[l]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
