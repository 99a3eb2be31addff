// Label loop latency between the outer partition and the row partitions
module label_loop_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic finished,

  input  logic lbl_valid,
  input  logic [1:0] lbl_level,
  input  logic [3:0] lbl_group,
  input  logic [63:0] lbl_label,
  input  logic [15:0] lbl_choice,
  input  logic [3:0] row_lbl_valid,
  input  logic [3:0][1:0] row_lbl_level,
  input  logic [3:0][3:0] row_lbl_group,
  input  logic [3:0][63:0] row_lbl_label,
  input  logic [3:0][15:0] row_lbl_choice,

  input  logic [3:0] rel_valid,
  input  logic [3:0][4:0] rel_row,
  input  logic [3:0][7:0] rel_best,
  input  logic [3:0] rel_best_valid,
  input  logic [3:0][7:0] rel_second,
  input  logic [3:0] rel_second_valid,
  input  logic [3:0][7:0] rel_reliability,
  input  logic [3:0] outer_rel_valid,
  input  logic [3:0][4:0] outer_rel_row,
  input  logic [3:0][7:0] outer_rel_best,
  input  logic [3:0] outer_rel_best_valid,
  input  logic [3:0][7:0] outer_rel_second,
  input  logic [3:0] outer_rel_second_valid,
  input  logic [3:0][7:0] outer_rel_reliability
);

  localparam int PRINT_LIMIT = 10;

  typedef struct packed {
    longint sent;
    logic [85:0] beat;
  } label_entry;

  typedef struct packed {
    longint sent;
    logic [30:0] fields;
  } report_entry;

  longint cycle = 0;
  label_entry labels [4][$];
  report_entry reports [4][$];
  int label_worst [4] = '{default: 0};
  int report_worst [4] = '{default: 0};
  int labels_seen = 0;
  int reports_seen = 0;
  int faults = 0;
  bit reported = 1'b0;

  function automatic logic [85:0] label_beat(input logic [1:0] level, input logic [3:0] group,
                                             input logic [63:0] label, input logic [15:0] choice);
    return {level, group, label, choice};
  endfunction

  function automatic logic [30:0] report_fields(input int p, input logic [3:0][4:0] row,
                                                input logic [3:0][7:0] best, input logic [3:0] best_valid,
                                                input logic [3:0][7:0] second, input logic [3:0] second_valid,
                                                input logic [3:0][7:0] reliability);
    return {row[p], best[p], best_valid[p], second[p], second_valid[p], reliability[p]};
  endfunction

  task automatic fault(input string message);
    faults++;
    if (faults <= PRINT_LIMIT) begin
      $display("BENCH FAIL label loop, cycle %0d: %s", cycle, message);
    end
  endtask

  // Sent values are sampled at the edge that loads them into the receiving
  // side's input register. The count runs from the edge that loaded the
  // sender's output register to that edge, as the specification counts the
  // loop, so a plain wire between two partitions is one cycle.
  always @(posedge clk) begin
    label_entry label_head;
    report_entry report_head;
    logic [85:0] label_now;
    logic [30:0] report_now;
    int latency;
    cycle++;

    // sent
    if (lbl_valid) begin
      for (int p = 0; p < 4; p++) begin
        labels[p].push_back('{sent: cycle, beat: label_beat(lbl_level, lbl_group, lbl_label, lbl_choice)});
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (rel_valid[p]) begin
        reports[p].push_back('{sent: cycle, fields: report_fields(p, rel_row, rel_best, rel_best_valid, rel_second,
                                                                  rel_second_valid, rel_reliability)});
      end
    end

    // seen at the receiving ports
    for (int p = 0; p < 4; p++) begin
      if (row_lbl_valid[p]) begin
        label_now = label_beat(row_lbl_level[p], row_lbl_group[p], row_lbl_label[p], row_lbl_choice[p]);
        if (labels[p].size() == 0) begin
          fault($sformatf("row partition %0d sees a label beat that the outer did not send (%022h)", p, label_now));
        end else begin
          label_head = labels[p].pop_front();
          latency = int'(cycle - label_head.sent) + 1;
          labels_seen++;
          if (latency > label_worst[p]) begin
            label_worst[p] = latency;
          end
          if (label_now !== label_head.beat) begin
            fault($sformatf("row partition %0d sees label beat %022h, the outer sent %022h", p, label_now,
                            label_head.beat));
          end
        end
      end
      if (outer_rel_valid[p]) begin
        report_now = report_fields(p, outer_rel_row, outer_rel_best, outer_rel_best_valid, outer_rel_second,
                                   outer_rel_second_valid, outer_rel_reliability);
        if (reports[p].size() == 0) begin
          fault($sformatf("the outer sees a report of row partition %0d that it did not send (%08h)", p, report_now));
        end else begin
          report_head = reports[p].pop_front();
          latency = int'(cycle - report_head.sent) + 1;
          reports_seen++;
          if (latency > report_worst[p]) begin
            report_worst[p] = latency;
          end
          if (report_now !== report_head.fields) begin
            fault($sformatf("the outer sees report %08h of row partition %0d, which sent %08h", report_now, p,
                            report_head.fields));
          end
        end
      end
    end

    // A core reset clears the stations, so whatever is still on its way is lost.
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        labels[p].delete();
        reports[p].delete();
      end
    end

    if (finished && !reported) begin
      reported = 1'b1;
      summary();
    end
  end

  function automatic int largest(input int values [4]);
    int found = 0;
    for (int p = 0; p < 4; p++) begin
      if (values[p] > found) begin
        found = values[p];
      end
    end
    return found;
  endfunction

  task automatic summary();
    for (int p = 0; p < 4; p++) begin
      if (labels[p].size() > 0) begin
        fault($sformatf("%0d label beats never reached row partition %0d", labels[p].size(), p));
      end
      if (reports[p].size() > 0) begin
        fault($sformatf("%0d reports of row partition %0d never reached the outer", reports[p].size(), p));
      end
    end
    $display("label loop: %0d label beats arrived at row partitions, %0d reports at the outer", labels_seen,
             reports_seen);
    $display("label beats to row partitions 0 to 3: at most %0d %0d %0d %0d cycles", label_worst[0], label_worst[1],
             label_worst[2], label_worst[3]);
    $display("reports from row partitions 0 to 3: at most %0d %0d %0d %0d cycles", report_worst[0], report_worst[1],
             report_worst[2], report_worst[3]);
    if (labels_seen > 0) begin
      $display("FIGURE label_forward_cycles %0d", largest(label_worst));
    end
    if (reports_seen > 0) begin
      $display("FIGURE reliability_return_cycles %0d", largest(report_worst));
    end
    if (faults > PRINT_LIMIT) begin
      $display("label loop: %0d faults in all", faults);
    end
  endtask

endmodule
