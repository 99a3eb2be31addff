// Row partition: four of these decode the rows of a codeword, each its own
// 32 rows (row r in partition r mod 4). Fill beats go into the LLR banks,
// each level fetches the rows of the decoding slot through the finder to
// the Chase lanes, the list selector keeps each row's best and second
// candidate, and the row control reports them, keeps the corrected labels
// and sends decoded rows to egress. Every port is registered right here.
module gcd_row
  import gcd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_in,
  output logic scan_out,

  input  logic [1:0] seq_index,
  input  logic seq_start,
  input  logic [1:0] seq_level,
  input  logic seq_slot,
  output logic seq_done,

  input  logic [31:0] cfg_weight,

  input  logic llr_valid,
  input  logic llr_slot,
  input  logic [4:0] llr_row,
  input  logic llr_half,
  input  logic [191:0] llr_data,

  input  logic lbl_valid,
  input  logic [1:0] lbl_level,
  input  logic [3:0] lbl_group,
  input  logic [63:0] lbl_label,
  input  logic [15:0] lbl_choice,

  output logic rel_valid,
  output logic [4:0] rel_row,
  output logic [7:0] rel_best,
  output logic rel_best_valid,
  output logic [7:0] rel_second,
  output logic rel_second_valid,
  output logic [7:0] rel_reliability,

  output logic cw_valid,
  input  logic cw_ready,
  output logic [4:0] cw_row,
  output logic [127:0] cw_data,
  output logic [48:0] cw_flip,
  output logic [2:0] cw_count,
  output logic cw_kept
);

  // Input port registers

  logic [1:0] partition;
  logic start_valid;
  logic [1:0] start_level;
  logic start_slot;
  logic [31:0] weight;
  // Reset register at the pin, like every other port: the whole partition
  // leaves reset one cycle after the top's per-partition reset register.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic fill_valid;
  logic fill_slot;
  logic [4:0] fill_row;
  logic fill_half;
  logic [191:0] fill_data;
  logic label_valid;
  logic [1:0] label_level;
  logic [3:0] label_group;
  logic [63:0] label_data;
  logic [15:0] label_choice;
  logic cw_ready_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_valid <= 1'b0;
      fill_valid <= 1'b0;
      label_valid <= 1'b0;
      cw_ready_q <= 1'b0;
    end else begin
      start_valid <= seq_start;
      fill_valid <= llr_valid;
      label_valid <= lbl_valid;
      cw_ready_q <= cw_ready;
    end
  end

  always_ff @(posedge clk) begin
    partition <= seq_index;
    start_level <= seq_level;
    start_slot <= seq_slot;
    weight <= cfg_weight;
    fill_slot <= llr_slot;
    fill_row <= llr_row;
    fill_half <= llr_half;
    fill_data <= llr_data;
    label_level <= lbl_level;
    label_group <= lbl_group;
    label_data <= lbl_label;
    label_choice <= lbl_choice;
  end

  // Chains are stitched after synthesis.
  assign scan_out = 1'b0;

  // LLR store

  logic descriptor_request;
  logic [7:0] descriptor_address;
  logic [127:0] descriptor_data;
  logic descriptor_grant;
  logic egress_request;
  logic [7:0] egress_address;
  logic egress_descriptor;
  logic egress_grant;
  logic fetch_request;
  logic [7:0] fetch_address;
  logic [1:0] fetch_plane;
  logic fetch_grant;
  logic [127:0] read_data;
  logic egress_hard_valid;
  logic egress_descriptor_valid;
  logic [127:0] hard;
  logic [127:0] magnitude_low;
  logic [127:0] magnitude_high;
  logic magnitude_load;

  gcd_llr_store u_store (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_row(fill_row),
    .fill_half(fill_half),
    .fill_data(fill_data),
    .descriptor_request(descriptor_request),
    .descriptor_address(descriptor_address),
    .descriptor_data(descriptor_data),
    .descriptor_grant(descriptor_grant),
    .egress_request(egress_request),
    .egress_address(egress_address),
    .egress_descriptor(egress_descriptor),
    .egress_grant(egress_grant),
    .fetch_request(fetch_request),
    .fetch_address(fetch_address),
    .fetch_plane(fetch_plane),
    .fetch_grant(fetch_grant),
    .read_data(read_data),
    .egress_hard_valid(egress_hard_valid),
    .egress_descriptor_valid(egress_descriptor_valid),
    .hard(hard),
    .magnitude_low(magnitude_low),
    .magnitude_high(magnitude_high),
    .magnitude_load(magnitude_load)
  );

  // Syndromes and least reliable positions

  logic lrb_step;
  logic [1:0] lrb_phase;
  logic [6:0] syndrome1;
  logic [6:0] syndrome3;
  logic [6:0] syndrome5;
  logic [6:0] syndrome7;
  logic [2:0] x_checks;
  logic parity;
  logic [27:0] lrb_position;
  logic [27:0] lrb_c1;
  logic [27:0] lrb_c3;
  logic [27:0] lrb_c5;
  logic [27:0] lrb_c7;
  logic [11:0] lrb_cx;
  logic [31:0] lrb_weight;

  gcd_lrb u_lrb (
    .clk(clk),
    .scan_en(scan_en),
    .step(lrb_step),
    .phase(lrb_phase),
    .magnitude_load(magnitude_load),
    .hard(hard),
    .magnitude_low(magnitude_low),
    .magnitude_high(magnitude_high),
    .weight(weight),
    .syndrome1(syndrome1),
    .syndrome3(syndrome3),
    .syndrome5(syndrome5),
    .syndrome7(syndrome7),
    .x_checks(x_checks),
    .parity(parity),
    .lrb_position(lrb_position),
    .lrb_c1(lrb_c1),
    .lrb_c3(lrb_c3),
    .lrb_c5(lrb_c5),
    .lrb_c7(lrb_c7),
    .lrb_cx(lrb_cx),
    .lrb_weight(lrb_weight)
  );

  // Chase lanes

  logic [N_LANES-1:0] issue_valid;
  logic [7:0] issue_tag;
  logic [1:0] issue_context;
  logic [N_LANES-1:0][3:0] issue_pattern;
  logic [1:0] issue_level;
  logic [6:0] issue_syndrome1;
  logic [6:0] issue_syndrome3;
  logic [6:0] issue_syndrome5;
  logic [6:0] issue_syndrome7;
  logic [2:0] issue_x_residual;
  logic issue_parity;
  logic [27:0] issue_lrb_position;
  logic [27:0] issue_lrb_c1;
  logic [27:0] issue_lrb_c3;
  logic [27:0] issue_lrb_c5;
  logic [27:0] issue_lrb_c7;
  logic [11:0] issue_lrb_cx;
  logic [31:0] issue_lrb_weight;
  logic [255:0] lookup_magnitude;

  logic [N_LANES-1:0][1:0] lane_mag_context;
  logic [N_LANES-1:0] lane_mag_context_valid;
  logic [N_LANES-1:0] lane_out_valid;
  logic [N_LANES-1:0][7:0] lane_out_tag;
  logic [N_LANES-1:0][1:0] lane_out_context;
  logic [N_LANES-1:0][3:0] lane_out_pattern;
  logic [N_LANES-1:0] lane_out_ok;
  logic [N_LANES-1:0][7:0] lane_out_label;
  logic [N_LANES-1:0][1:0] lane_out_count;
  logic [N_LANES-1:0][20:0] lane_out_position;
  logic [N_LANES-1:0][55:0] lane_out_flip_weight;

  for (genvar l = 0; l < N_LANES; l++) begin : g_lane
    gcd_chase_lane u_lane (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .in_valid(issue_valid[l]),
      .in_tag(issue_tag),
      .in_ctx(issue_context),
      .in_pattern(issue_pattern[l]),
      .in_level(issue_level),
      .in_syn1(issue_syndrome1),
      .in_syn3(issue_syndrome3),
      .in_syn5(issue_syndrome5),
      .in_syn7(issue_syndrome7),
      .in_xres(issue_x_residual),
      .in_par(issue_parity),
      .in_lrb_pos(issue_lrb_position),
      .in_lrb_c1(issue_lrb_c1),
      .in_lrb_c3(issue_lrb_c3),
      .in_lrb_c5(issue_lrb_c5),
      .in_lrb_c7(issue_lrb_c7),
      .in_lrb_cx(issue_lrb_cx),
      .in_lrb_w(issue_lrb_weight),
      .in_weight(weight),
      .mag_ctx(lane_mag_context[l]),
      .mag_ctx_valid(lane_mag_context_valid[l]),
      .mag_row(lookup_magnitude),
      .out_valid(lane_out_valid[l]),
      .out_tag(lane_out_tag[l]),
      .out_ctx(lane_out_context[l]),
      .out_pattern(lane_out_pattern[l]),
      .out_ok(lane_out_ok[l]),
      .out_label(lane_out_label[l]),
      .out_count(lane_out_count[l]),
      .out_pos(lane_out_position[l]),
      .out_flip_w(lane_out_flip_weight[l])
    );
  end

  // List selector and candidate SRAM

  logic result_valid;
  logic [4:0] result_row;
  logic best_valid;
  logic [7:0] best_label;
  logic [7:0] best_metric;
  logic second_valid;
  logic [7:0] second_label;
  logic [7:0] second_metric;
  logic candidate_read;
  logic [5:0] candidate_read_address;
  logic [27:0] candidate_read_data;

  gcd_list_sel u_list_sel (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .lane_valid(lane_out_valid[0]),
    .lane_row(lane_out_tag[0][4:0]),
    .lane_first(lane_out_tag[0][5]),
    .lane_last(lane_out_tag[0][6]),
    .lane_ok(lane_out_valid & lane_out_ok),
    .lane_pattern(lane_out_pattern),
    .lane_label(lane_out_label),
    .lane_count(lane_out_count),
    .lane_position(lane_out_position),
    .lane_flip_weight(lane_out_flip_weight),
    .result_valid(result_valid),
    .result_row(result_row),
    .best_valid(best_valid),
    .best_label(best_label),
    .best_metric(best_metric),
    .second_valid(second_valid),
    .second_label(second_label),
    .second_metric(second_metric),
    .candidate_read(candidate_read),
    .candidate_read_address(candidate_read_address),
    .candidate_read_data(candidate_read_data)
  );

  // Row control

  gcd_row_ctrl u_ctrl (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .partition(partition),
    .start_valid(start_valid),
    .start_level(start_level),
    .start_slot(start_slot),
    .seq_done(seq_done),
    .label_valid(label_valid),
    .label_level(label_level),
    .label_group(label_group),
    .label_data(label_data),
    .label_choice(label_choice),
    .fetch_request(fetch_request),
    .fetch_address(fetch_address),
    .fetch_plane(fetch_plane),
    .fetch_grant(fetch_grant),
    .magnitude_low(magnitude_low),
    .magnitude_high(magnitude_high),
    .lrb_step(lrb_step),
    .lrb_phase(lrb_phase),
    .syndrome1(syndrome1),
    .syndrome3(syndrome3),
    .syndrome5(syndrome5),
    .syndrome7(syndrome7),
    .x_checks(x_checks),
    .parity(parity),
    .lrb_position(lrb_position),
    .lrb_c1(lrb_c1),
    .lrb_c3(lrb_c3),
    .lrb_c5(lrb_c5),
    .lrb_c7(lrb_c7),
    .lrb_cx(lrb_cx),
    .lrb_weight(lrb_weight),
    .issue_valid(issue_valid),
    .issue_tag(issue_tag),
    .issue_context(issue_context),
    .issue_pattern(issue_pattern),
    .issue_level(issue_level),
    .issue_syndrome1(issue_syndrome1),
    .issue_syndrome3(issue_syndrome3),
    .issue_syndrome5(issue_syndrome5),
    .issue_syndrome7(issue_syndrome7),
    .issue_x_residual(issue_x_residual),
    .issue_parity(issue_parity),
    .issue_lrb_position(issue_lrb_position),
    .issue_lrb_c1(issue_lrb_c1),
    .issue_lrb_c3(issue_lrb_c3),
    .issue_lrb_c5(issue_lrb_c5),
    .issue_lrb_c7(issue_lrb_c7),
    .issue_lrb_cx(issue_lrb_cx),
    .issue_lrb_weight(issue_lrb_weight),
    .lookup_context(lane_mag_context[0]),
    .lookup_magnitude(lookup_magnitude),
    .lane_out_valid(lane_out_valid[0]),
    .lane_out_tag(lane_out_tag[0]),
    .lane_out_context(lane_out_context[0]),
    .result_valid(result_valid),
    .result_row(result_row),
    .best_valid(best_valid),
    .best_label(best_label),
    .best_metric(best_metric),
    .second_valid(second_valid),
    .second_label(second_label),
    .second_metric(second_metric),
    .candidate_read(candidate_read),
    .candidate_read_address(candidate_read_address),
    .candidate_read_data(candidate_read_data),
    .descriptor_request(descriptor_request),
    .descriptor_address(descriptor_address),
    .descriptor_data(descriptor_data),
    .descriptor_grant(descriptor_grant),
    .egress_request(egress_request),
    .egress_address(egress_address),
    .egress_descriptor(egress_descriptor),
    .egress_grant(egress_grant),
    .read_data(read_data),
    .egress_hard_valid(egress_hard_valid),
    .egress_descriptor_valid(egress_descriptor_valid),
    .cw_ready(cw_ready_q),
    .cw_valid(cw_valid),
    .cw_row(cw_row),
    .cw_data(cw_data),
    .cw_flip(cw_flip),
    .cw_count(cw_count),
    .cw_kept(cw_kept),
    .rel_valid(rel_valid),
    .rel_row(rel_row),
    .rel_best(rel_best),
    .rel_best_valid(rel_best_valid),
    .rel_second(rel_second),
    .rel_second_valid(rel_second_valid),
    .rel_reliability(rel_reliability)
  );

endmodule
