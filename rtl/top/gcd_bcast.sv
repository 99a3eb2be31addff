// Spine stations between the top units and the partitions. Row partitions 1
// and 2 sit next to the outer partition and the sequencer and are wired
// directly. Rows 0 and 3, about 200 um away, get one plain pipeline station
// each way, and so do the fill beats for rows 2 and 3 and the cw_ rows of
// rows 0 and 1, which travel the length of the spine.
module gcd_bcast (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  output logic [3:0] row_rst_n,
  output logic outer_rst_n,

  input  logic seq_start,
  input  logic [1:0] seq_level,
  input  logic seq_slot,
  input  logic [31:0] cfg_weight,
  output logic [3:0] row_seq_start,
  output logic [3:0][1:0] row_seq_level,
  output logic [3:0] row_seq_slot,
  output logic [3:0][31:0] row_cfg_weight,
  input  logic [3:0] row_seq_done,
  output logic [3:0] seq_row_done,

  input  logic [3:0] fill_valid,
  input  logic fill_slot,
  input  logic [4:0] fill_row,
  input  logic fill_half,
  input  logic [191:0] fill_data,
  output logic [3:0] row_llr_valid,
  output logic [3:0] row_llr_slot,
  output logic [3:0][4:0] row_llr_row,
  output logic [3:0] row_llr_half,
  output logic [3:0][191:0] row_llr_data,

  input  logic lbl_valid,
  input  logic [1:0] lbl_level,
  input  logic [3:0] lbl_group,
  input  logic [63:0] lbl_label,
  input  logic [15:0] lbl_choice,
  output logic [3:0] row_lbl_valid,
  output logic [3:0][1:0] row_lbl_level,
  output logic [3:0][3:0] row_lbl_group,
  output logic [3:0][63:0] row_lbl_label,
  output logic [3:0][15:0] row_lbl_choice,

  input  logic [3:0] rel_valid,
  input  logic [3:0][4:0] rel_row,
  input  logic [3:0][7:0] rel_best,
  input  logic [3:0] rel_best_valid,
  input  logic [3:0][7:0] rel_second,
  input  logic [3:0] rel_second_valid,
  input  logic [3:0][7:0] rel_reliability,
  output logic [3:0] outer_rel_valid,
  output logic [3:0][4:0] outer_rel_row,
  output logic [3:0][7:0] outer_rel_best,
  output logic [3:0] outer_rel_best_valid,
  output logic [3:0][7:0] outer_rel_second,
  output logic [3:0] outer_rel_second_valid,
  output logic [3:0][7:0] outer_rel_reliability,

  input  logic [1:0] cw_valid,
  output logic [1:0] cw_ready,
  input  logic [1:0][127:0] cw_data,
  input  logic [1:0][48:0] cw_flip,
  input  logic [1:0][2:0] cw_count,
  input  logic [1:0] cw_kept,
  output logic [1:0] station_valid,
  input  logic [1:0] station_ready,
  output logic [1:0][127:0] station_data,
  output logic [1:0][48:0] station_flip,
  output logic [1:0][2:0] station_count,
  output logic [1:0] station_kept
);

  // Partition resets are retimed next to each partition, which gives every
  // partition a full cycle for its own reset tree. Each register is kept,
  // since flat synthesis merges equal registers across units.
  logic [3:0] row_rst_n_q;
  logic outer_rst_n_q;

  for (genvar p = 0; p < 4; p++) begin : g_row_reset
    (* keep *)
    always_ff @(posedge clk) begin
      row_rst_n_q[p] <= rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    outer_rst_n_q <= rst_n;
  end

  assign row_rst_n = row_rst_n_q;
  assign outer_rst_n = outer_rst_n_q;

  for (genvar p = 0; p < 4; p++) begin : g_row
    if (p == 0 || p == 3) begin : g_far
      // level starts and weights
      logic seq_clock;
      logic start_q;
      logic done_q;
      logic [1:0] level_q;
      logic slot_q;
      logic [31:0] weight_q;

      gcd_clock_gate u_seq_gate (
        .clk(clk),
        .enable(seq_start),
        .rst_n(1'b1),
        .scan_en(scan_en),
        .clk_gated(seq_clock)
      );

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          start_q <= 1'b0;
          done_q <= 1'b0;
        end else begin
          start_q <= seq_start;
          done_q <= row_seq_done[p];
        end
      end

      always_ff @(posedge seq_clock) begin
        level_q <= seq_level;
        slot_q <= seq_slot;
        weight_q <= cfg_weight;
      end

      assign row_seq_start[p] = start_q;
      assign row_seq_level[p] = level_q;
      assign row_seq_slot[p] = slot_q;
      assign row_cfg_weight[p] = weight_q;
      assign seq_row_done[p] = done_q;

      // label beats
      logic label_clock;
      logic label_valid_q;
      logic [1:0] label_level_q;
      logic [3:0] label_group_q;
      logic [63:0] label_q;
      logic [15:0] choice_q;

      gcd_clock_gate u_label_gate (
        .clk(clk),
        .enable(lbl_valid),
        .rst_n(1'b1),
        .scan_en(scan_en),
        .clk_gated(label_clock)
      );

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          label_valid_q <= 1'b0;
        end else begin
          label_valid_q <= lbl_valid;
        end
      end

      always_ff @(posedge label_clock) begin
        label_level_q <= lbl_level;
        label_group_q <= lbl_group;
        label_q <= lbl_label;
        choice_q <= lbl_choice;
      end

      assign row_lbl_valid[p] = label_valid_q;
      assign row_lbl_level[p] = label_level_q;
      assign row_lbl_group[p] = label_group_q;
      assign row_lbl_label[p] = label_q;
      assign row_lbl_choice[p] = choice_q;

      // row reports
      logic report_clock;
      logic report_valid_q;
      logic [4:0] report_row_q;
      logic [7:0] best_q;
      logic best_valid_q;
      logic [7:0] second_q;
      logic second_valid_q;
      logic [7:0] reliability_q;

      gcd_clock_gate u_report_gate (
        .clk(clk),
        .enable(rel_valid[p]),
        .rst_n(1'b1),
        .scan_en(scan_en),
        .clk_gated(report_clock)
      );

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          report_valid_q <= 1'b0;
        end else begin
          report_valid_q <= rel_valid[p];
        end
      end

      always_ff @(posedge report_clock) begin
        report_row_q <= rel_row[p];
        best_q <= rel_best[p];
        best_valid_q <= rel_best_valid[p];
        second_q <= rel_second[p];
        second_valid_q <= rel_second_valid[p];
        reliability_q <= rel_reliability[p];
      end

      assign outer_rel_valid[p] = report_valid_q;
      assign outer_rel_row[p] = report_row_q;
      assign outer_rel_best[p] = best_q;
      assign outer_rel_best_valid[p] = best_valid_q;
      assign outer_rel_second[p] = second_q;
      assign outer_rel_second_valid[p] = second_valid_q;
      assign outer_rel_reliability[p] = reliability_q;
    end else begin : g_near
      assign row_seq_start[p] = seq_start;
      assign row_seq_level[p] = seq_level;
      assign row_seq_slot[p] = seq_slot;
      assign row_cfg_weight[p] = cfg_weight;
      assign seq_row_done[p] = row_seq_done[p];

      assign row_lbl_valid[p] = lbl_valid;
      assign row_lbl_level[p] = lbl_level;
      assign row_lbl_group[p] = lbl_group;
      assign row_lbl_label[p] = lbl_label;
      assign row_lbl_choice[p] = lbl_choice;

      assign outer_rel_valid[p] = rel_valid[p];
      assign outer_rel_row[p] = rel_row[p];
      assign outer_rel_best[p] = rel_best[p];
      assign outer_rel_best_valid[p] = rel_best_valid[p];
      assign outer_rel_second[p] = rel_second[p];
      assign outer_rel_second_valid[p] = rel_second_valid[p];
      assign outer_rel_reliability[p] = rel_reliability[p];
    end
  end

  // fill beats: rows 0 and 1 from the merge, rows 2 and 3 through one station
  logic fill_clock;
  logic [1:0] fill_valid_q;
  logic fill_slot_q;
  logic [4:0] fill_row_q;
  logic fill_half_q;
  logic [191:0] fill_data_q;

  gcd_clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_valid[2] | fill_valid[3]),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(fill_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 2'b00;
    end else begin
      fill_valid_q <= fill_valid[3:2];
    end
  end

  always_ff @(posedge fill_clock) begin
    fill_slot_q <= fill_slot;
    fill_row_q <= fill_row;
    fill_half_q <= fill_half;
    fill_data_q <= fill_data;
  end

  assign row_llr_valid = {fill_valid_q, fill_valid[1:0]};
  assign row_llr_slot = {fill_slot_q, fill_slot_q, fill_slot, fill_slot};
  assign row_llr_row = {fill_row_q, fill_row_q, fill_row, fill_row};
  assign row_llr_half = {fill_half_q, fill_half_q, fill_half, fill_half};
  assign row_llr_data = {fill_data_q, fill_data_q, fill_data, fill_data};

  // cw_ rows of partitions 0 and 1 to egress at the south end
  for (genvar p = 0; p < 2; p++) begin : g_cw
    gcd_cw_station u_cw_station (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(cw_valid[p]),
      .in_ready(cw_ready[p]),
      .in_data(cw_data[p]),
      .in_flip(cw_flip[p]),
      .in_count(cw_count[p]),
      .in_kept(cw_kept[p]),
      .out_valid(station_valid[p]),
      .out_ready(station_ready[p]),
      .out_data(station_data[p]),
      .out_flip(station_flip[p]),
      .out_count(station_count[p]),
      .out_kept(station_kept[p])
    );
  end

endmodule
