// Drives the label loop monitor through stations of a chosen depth
module tb_label_loop_monitor;

  localparam int CYCLES = 3000;
  localparam int RESET_AT = 1200;
  localparam int DEPTH_MAX = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic finished = 1'b0;

  // sending registers
  logic lbl_valid = 1'b0;
  logic [1:0] lbl_level = '0;
  logic [3:0] lbl_group = '0;
  logic [63:0] lbl_label = '0;
  logic [15:0] lbl_choice = '0;
  logic [3:0] rel_valid = '0;
  logic [3:0][4:0] rel_row = '0;
  logic [3:0][7:0] rel_best = '0;
  logic [3:0] rel_best_valid = '0;
  logic [3:0][7:0] rel_second = '0;
  logic [3:0] rel_second_valid = '0;
  logic [3:0][7:0] rel_reliability = '0;

  // receiving ports
  logic [3:0] row_lbl_valid;
  logic [3:0][1:0] row_lbl_level;
  logic [3:0][3:0] row_lbl_group;
  logic [3:0][63:0] row_lbl_label;
  logic [3:0][15:0] row_lbl_choice;
  logic [3:0] outer_rel_valid;
  logic [3:0][4:0] outer_rel_row;
  logic [3:0][7:0] outer_rel_best;
  logic [3:0] outer_rel_best_valid;
  logic [3:0][7:0] outer_rel_second;
  logic [3:0] outer_rel_second_valid;
  logic [3:0][7:0] outer_rel_reliability;

  // Partitions 0 and 3 get +label_stages and +report_stages stations, 1 and 2 none.
  int label_stages = 1;
  int report_stages = 1;
  bit drop = 1'b0;
  bit alter = 1'b0;
  int cycle = 0;

  label_loop_monitor u_monitor (.*);

  logic [86:0] label_pipe [DEPTH_MAX];
  logic [3:0][31:0] report_pipe [DEPTH_MAX];
  logic [86:0] label_sent;
  logic [3:0][31:0] report_sent;

  assign label_sent = {lbl_valid, lbl_level, lbl_group, lbl_label, lbl_choice};
  for (genvar p = 0; p < 4; p++) begin : g_sent
    assign report_sent[p] = {rel_valid[p], rel_row[p], rel_best[p], rel_best_valid[p], rel_second[p],
                             rel_second_valid[p], rel_reliability[p]};
  end

  always @(posedge clk) begin
    label_pipe[0] <= label_sent;
    report_pipe[0] <= report_sent;
    for (int k = 1; k < DEPTH_MAX; k++) begin
      label_pipe[k] <= label_pipe[k - 1];
      report_pipe[k] <= report_pipe[k - 1];
    end
    if (!rst_n) begin
      for (int k = 0; k < DEPTH_MAX; k++) begin
        label_pipe[k][86] <= 1'b0;
        for (int p = 0; p < 4; p++) begin
          report_pipe[k][p][31] <= 1'b0;
        end
      end
    end
  end

  // far partitions behind the stations, with the injected faults
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [86:0] label_in;
      logic [31:0] report_in;
      label_in = (p == 0 || p == 3) && label_stages > 0 ? label_pipe[label_stages - 1] : label_sent;
      report_in = (p == 0 || p == 3) && report_stages > 0 ? report_pipe[report_stages - 1][p] : report_sent[p];
      if (drop && p == 3 && cycle == 500) begin
        label_in[86] = 1'b0;
      end
      if (alter && p == 0 && cycle >= 500 && cycle < 520) begin
        report_in[0] = ~report_in[0];
      end
      {row_lbl_valid[p], row_lbl_level[p], row_lbl_group[p], row_lbl_label[p], row_lbl_choice[p]} = label_in;
      {outer_rel_valid[p], outer_rel_row[p], outer_rel_best[p], outer_rel_best_valid[p], outer_rel_second[p],
       outer_rel_second_valid[p], outer_rel_reliability[p]} = report_in;
    end
  end

  initial begin
    void'($value$plusargs("label_stages=%d", label_stages));
    void'($value$plusargs("report_stages=%d", report_stages));
    drop = $test$plusargs("drop");
    alter = $test$plusargs("alter");
    if (label_stages >= DEPTH_MAX || report_stages >= DEPTH_MAX) begin
      $display("BENCH FAIL: at most %0d stations", DEPTH_MAX - 1);
      $finish;
    end
    forever begin
      #1ns;
      clk = ~clk;
    end
  end

  // Beats are sent every cycle, so that one lost on the way would be noticed.
  always @(negedge clk) begin
    cycle++;
    rst_n = !(cycle < 4 || (cycle >= RESET_AT && cycle < RESET_AT + 6));
    lbl_valid = rst_n && cycle < CYCLES - 40;
    lbl_level = 2'($urandom_range(1, 3));
    lbl_group = 4'($urandom);
    lbl_label = {$urandom, $urandom};
    lbl_choice = 16'($urandom);
    for (int p = 0; p < 4; p++) begin
      rel_valid[p] = rst_n && cycle < CYCLES - 40 && $urandom_range(0, 3) != 0;
      rel_row[p] = 5'($urandom);
      rel_best[p] = 8'($urandom);
      rel_best_valid[p] = 1'($urandom);
      rel_second[p] = 8'($urandom);
      rel_second_valid[p] = 1'($urandom);
      rel_reliability[p] = 8'($urandom);
    end
    if (cycle == CYCLES) begin
      finished = 1'b1;
    end
    if (cycle == CYCLES + 4) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
