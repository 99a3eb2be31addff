// Chase lane testbench: plays a vector file from gen_lane.py
module tb_gcd_chase_lane;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic in_valid;
  logic [7:0] in_tag;
  logic [1:0] in_ctx;
  logic [3:0] in_pattern;
  logic [1:0] in_level;
  logic [6:0] in_syn1;
  logic [6:0] in_syn3;
  logic [6:0] in_syn5;
  logic [6:0] in_syn7;
  logic [2:0] in_xres;
  logic in_par;
  logic [27:0] in_lrb_pos;
  logic [27:0] in_lrb_c1;
  logic [27:0] in_lrb_c3;
  logic [27:0] in_lrb_c5;
  logic [27:0] in_lrb_c7;
  logic [11:0] in_lrb_cx;
  logic [31:0] in_lrb_w;
  logic [31:0] in_weight;
  logic [1:0] mag_ctx;
  logic mag_ctx_valid;
  logic [255:0] mag_row;
  logic out_valid;
  logic [7:0] out_tag;
  logic [1:0] out_ctx;
  logic [3:0] out_pattern;
  logic out_ok;
  logic [7:0] out_label;
  logic [1:0] out_count;
  logic [20:0] out_pos;
  logic [55:0] out_flip_w;

  gcd_chase_lane u_lane (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_tag(in_tag),
    .in_ctx(in_ctx),
    .in_pattern(in_pattern),
    .in_level(in_level),
    .in_syn1(in_syn1),
    .in_syn3(in_syn3),
    .in_syn5(in_syn5),
    .in_syn7(in_syn7),
    .in_xres(in_xres),
    .in_par(in_par),
    .in_lrb_pos(in_lrb_pos),
    .in_lrb_c1(in_lrb_c1),
    .in_lrb_c3(in_lrb_c3),
    .in_lrb_c5(in_lrb_c5),
    .in_lrb_c7(in_lrb_c7),
    .in_lrb_cx(in_lrb_cx),
    .in_lrb_w(in_lrb_w),
    .in_weight(in_weight),
    .mag_ctx(mag_ctx),
    .mag_ctx_valid(mag_ctx_valid),
    .mag_row(mag_row),
    .out_valid(out_valid),
    .out_tag(out_tag),
    .out_ctx(out_ctx),
    .out_pattern(out_pattern),
    .out_ok(out_ok),
    .out_label(out_label),
    .out_count(out_count),
    .out_pos(out_pos),
    .out_flip_w(out_flip_w)
  );

  // Row contexts as the row logic keeps them. A context is loaded again
  // only when none of its patterns is left in the lane.
  logic [3:0][255:0] context_mag;
  int in_flight [4];
  logic [255:0] filler;

  always_comb begin
    if (mag_ctx_valid) begin
      mag_row = context_mag[mag_ctx];
    end else begin
      mag_row = filler;
    end
  end

  // expected results, in issue order
  typedef struct packed {
    logic [7:0] tag;
    logic [1:0] ctx;
    logic [3:0] pattern;
    logic ok;
    logic [7:0] label;
    logic [1:0] count;
    logic [20:0] positions;
    logic [55:0] flip_w;
  } expected_t;

  logic [$bits(expected_t) - 1:0] expected [$];
  int checked = 0;
  int passed = 0;
  int failed = 0;
  int accepted = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      expected_t e;
      logic good;
      if (expected.size() == 0) begin
        $display("ERROR result without an issued pattern, tag %h", out_tag);
        failed++;
      end else begin
        e = expected.pop_front();
        good = (out_tag == e.tag) && (out_ctx == e.ctx) && (out_pattern == e.pattern) && (out_ok == e.ok);
        if (e.ok) begin
          good = good && (out_label == e.label) && (out_count == e.count) && (out_pos == e.positions)
              && (out_flip_w == e.flip_w);
          accepted++;
        end
        checked++;
        in_flight[out_ctx]--;
        if (good) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("MISMATCH tag %h pattern %h: ok %b/%b label %h/%h count %0d/%0d pos %h/%h flip_w %h/%h",
                     e.tag, e.pattern, out_ok, e.ok, out_label, e.label, out_count, e.count,
                     out_pos, e.positions, out_flip_w, e.flip_w);
          end
        end
      end
    end
  end

  // inputs outside an issue carry junk
  task automatic idle();
    in_valid = 1'b0;
    in_tag = 8'($urandom);
    in_ctx = 2'($urandom);
    in_pattern = 4'($urandom);
    in_level = 2'($urandom);
    in_syn1 = 7'($urandom);
    in_syn3 = 7'($urandom);
    in_syn5 = 7'($urandom);
    in_syn7 = 7'($urandom);
    in_xres = 3'($urandom);
    in_par = 1'($urandom);
    in_lrb_pos = 28'($urandom);
    in_lrb_c1 = 28'($urandom);
    in_lrb_c3 = 28'($urandom);
    in_lrb_c5 = 28'($urandom);
    in_lrb_c7 = 28'($urandom);
    in_lrb_cx = 12'($urandom);
    in_lrb_w = 32'($urandom);
    in_weight = 32'($urandom);
  endtask

  always @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      filler[32 * i +: 32] <= $urandom;
    end
  end

  initial begin
    string path;
    int file;
    int gap;
    int status;
    string line;
    logic [1:0] context_now;
    logic [255:0] row_mag;
    logic [27:0] row_pos;
    logic [27:0] row_c1;
    logic [27:0] row_c3;
    logic [27:0] row_c5;
    logic [27:0] row_c7;
    logic [11:0] row_cx;
    logic [31:0] row_w;
    logic [31:0] row_weight;
    logic [7:0] tag;
    logic [3:0] pattern;
    logic [1:0] level;
    logic [6:0] syn1;
    logic [6:0] syn3;
    logic [6:0] syn5;
    logic [6:0] syn7;
    logic [2:0] xres;
    logic par;
    logic ok;
    logic [7:0] label;
    logic [1:0] count;
    logic [20:0] positions;
    logic [55:0] flip_w;
    expected_t e;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    if (!$value$plusargs("gap=%d", gap)) begin
      gap = 4;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    for (int c = 0; c < 4; c++) begin
      in_flight[c] = 0;
      context_mag[c] = '0;
    end
    context_now = 2'd3;
    idle();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    while ($fgets(line, file) > 0) begin
      if (line.substr(0, 0) == "R") begin
        status = $sscanf(line, "R %h %h %h %h %h %h %h %h %h", row_mag, row_pos, row_c1, row_c3, row_c5,
                         row_c7, row_cx, row_w, row_weight);
        context_now = context_now + 2'd1;
        while (in_flight[context_now] != 0) begin
          idle();
          @(negedge clk);
        end
        context_mag[context_now] = row_mag;
      end else if (line.substr(0, 0) == "P") begin
        status = $sscanf(line, "P %h %h %h %h %h %h %h %h %h %h %h %h %h %h", tag, pattern, level, syn1, syn3,
                         syn5, syn7, xres, par, ok, label, count, positions, flip_w);
        if (status != 14) begin
          $fatal(1, "bad line: %s", line);
        end
        while (($urandom % 16) < 16'(gap)) begin
          idle();
          @(negedge clk);
        end
        in_valid = 1'b1;
        in_tag = tag;
        in_ctx = context_now;
        in_pattern = pattern;
        in_level = level;
        in_syn1 = syn1;
        in_syn3 = syn3;
        in_syn5 = syn5;
        in_syn7 = syn7;
        in_xres = xres;
        in_par = par;
        in_lrb_pos = row_pos;
        in_lrb_c1 = row_c1;
        in_lrb_c3 = row_c3;
        in_lrb_c5 = row_c5;
        in_lrb_c7 = row_c7;
        in_lrb_cx = row_cx;
        in_lrb_w = row_w;
        in_weight = row_weight;
        e.tag = tag;
        e.ctx = context_now;
        e.pattern = pattern;
        e.ok = ok;
        e.label = label;
        e.count = count;
        e.positions = positions;
        e.flip_w = flip_w;
        expected.push_back(e);
        in_flight[context_now]++;
        @(negedge clk);
      end
    end
    idle();
    repeat (20) @(negedge clk);

    $display("LANE checked %0d passed %0d failed %0d candidates %0d left %0d", checked, passed, failed, accepted,
             expected.size());
    if (failed != 0 || expected.size() != 0 || checked == 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
