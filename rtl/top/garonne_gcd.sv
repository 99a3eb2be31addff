// Garonne-GCD top level: read merge, level sequencer, spine stations,
// egress and register ring around four row partitions and the outer partition.
module garonne_gcd
  import gcd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rr_clk,
  input  logic rr_rst_n,

  input  logic nd_valid,
  output logic nd_ready,
  input  logic nd_sof,
  input  logic [63:0] nd_data,

  output logic hs_valid,
  input  logic hs_ready,
  output logic hs_last,
  output logic [63:0] hs_data,
  output logic [15:0] hs_status,

  input  logic rr_din_valid,
  input  logic [7:0] rr_din,
  output logic rr_dout_valid,
  output logic [7:0] rr_dout,

  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // resets, each synchronized into its own domain
  logic core_rst_n;
  logic ring_rst_n;

  gcd_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_raw(rst_n),
    .rst_n_sync(core_rst_n)
  );

  gcd_reset_sync u_ring_reset_sync (
    .clk(rr_clk),
    .rst_n_raw(rr_rst_n),
    .rst_n_sync(ring_rst_n)
  );

  // register ring and registers
  logic ring_request;
  logic ring_write;
  logic [6:0] ring_address;
  logic [15:0] ring_data;
  logic ring_acknowledge;
  logic ring_fail;
  logic [15:0] ring_value;
  logic [23:0] cfg_llr;
  logic [31:0] cfg_weight;
  logic [23:0] cfg_threshold;
  logic [15:0] codeword_count;
  logic [15:0] fail_count;
  logic [15:0] frame_errors;

  gcd_ring u_ring (
    .clk(rr_clk),
    .rst_n(ring_rst_n),
    .scan_en(scan_en),
    .din_valid(rr_din_valid),
    .din(rr_din),
    .dout_valid(rr_dout_valid),
    .dout(rr_dout),
    .core_rst_n(core_rst_n),
    .request(ring_request),
    .request_write(ring_write),
    .request_address(ring_address),
    .request_data(ring_data),
    .acknowledge(ring_acknowledge),
    .response_fail(ring_fail),
    .response_data(ring_value)
  );

  gcd_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ring_request(ring_request),
    .ring_write(ring_write),
    .ring_address(ring_address),
    .ring_data(ring_data),
    .ring_acknowledge(ring_acknowledge),
    .ring_fail(ring_fail),
    .ring_value(ring_value),
    .codeword_count(codeword_count),
    .fail_count(fail_count),
    .frame_errors(frame_errors),
    .cfg_llr(cfg_llr),
    .cfg_weight(cfg_weight),
    .cfg_threshold(cfg_threshold)
  );

  // read merge
  logic [1:0] slot_free;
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

  gcd_merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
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

  // level sequencer
  logic release_valid;
  logic release_slot;
  logic [1:0][2:0] slot_fail;
  logic seq_start;
  logic [1:0] seq_level;
  logic seq_slot;
  logic [31:0] decode_weight;
  logic [23:0] decode_threshold;
  logic [3:0] seq_row_done;
  logic outer_done;
  logic outer_fail;

  gcd_seq u_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .claim_valid(claim_valid),
    .claim_slot(claim_slot),
    .claim_weight(claim_weight),
    .claim_threshold(claim_threshold),
    .fill_done(fill_done),
    .fill_done_slot(fill_done_slot),
    .slot_free(slot_free),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .slot_fail(slot_fail),
    .seq_start(seq_start),
    .seq_level(seq_level),
    .seq_slot(seq_slot),
    .cfg_weight(decode_weight),
    .cfg_threshold(decode_threshold),
    .row_done(seq_row_done),
    .outer_done(outer_done),
    .outer_fail(outer_fail)
  );

  // partition side of the spine, indexed by row partition
  logic [3:0] row_rst_n;
  logic outer_rst_n;
  logic [3:0] row_seq_start;
  logic [3:0][1:0] row_seq_level;
  logic [3:0] row_seq_slot;
  logic [3:0][31:0] row_cfg_weight;
  logic [3:0] row_seq_done;
  logic [3:0] row_llr_valid;
  logic [3:0] row_llr_slot;
  logic [3:0][4:0] row_llr_row;
  logic [3:0] row_llr_half;
  logic [3:0][191:0] row_llr_data;
  logic [3:0] row_lbl_valid;
  logic [3:0][1:0] row_lbl_level;
  logic [3:0][3:0] row_lbl_group;
  logic [3:0][63:0] row_lbl_label;
  logic [3:0][15:0] row_lbl_choice;
  logic [3:0] rel_valid;
  logic [3:0][4:0] rel_row;
  logic [3:0][7:0] rel_best;
  logic [3:0] rel_best_valid;
  logic [3:0][7:0] rel_second;
  logic [3:0] rel_second_valid;
  logic [3:0][7:0] rel_reliability;
  logic [3:0] outer_rel_valid;
  logic [3:0][4:0] outer_rel_row;
  logic [3:0][7:0] outer_rel_best;
  logic [3:0] outer_rel_best_valid;
  logic [3:0][7:0] outer_rel_second;
  logic [3:0] outer_rel_second_valid;
  logic [3:0][7:0] outer_rel_reliability;
  logic [3:0] row_cw_valid;
  logic [3:0] row_cw_ready;
  logic [3:0][127:0] row_cw_data;
  logic [3:0][48:0] row_cw_flip;
  logic [3:0][2:0] row_cw_count;
  logic [3:0] row_cw_kept;
  logic lbl_valid;
  logic [1:0] lbl_level;
  logic [3:0] lbl_group;
  logic [63:0] lbl_label;
  logic [15:0] lbl_choice;

  // egress side: rows 0 and 1 arrive through spine stations
  logic [3:0] egress_valid;
  logic [3:0] egress_ready;
  logic [3:0][127:0] egress_data;
  logic [3:0][48:0] egress_flip;
  logic [3:0][2:0] egress_count;
  logic [3:0] egress_kept;

  gcd_bcast u_bcast (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .row_rst_n(row_rst_n),
    .outer_rst_n(outer_rst_n),
    .seq_start(seq_start),
    .seq_level(seq_level),
    .seq_slot(seq_slot),
    .cfg_weight(decode_weight),
    .row_seq_start(row_seq_start),
    .row_seq_level(row_seq_level),
    .row_seq_slot(row_seq_slot),
    .row_cfg_weight(row_cfg_weight),
    .row_seq_done(row_seq_done),
    .seq_row_done(seq_row_done),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_row(fill_row),
    .fill_half(fill_half),
    .fill_data(fill_data),
    .row_llr_valid(row_llr_valid),
    .row_llr_slot(row_llr_slot),
    .row_llr_row(row_llr_row),
    .row_llr_half(row_llr_half),
    .row_llr_data(row_llr_data),
    .lbl_valid(lbl_valid),
    .lbl_level(lbl_level),
    .lbl_group(lbl_group),
    .lbl_label(lbl_label),
    .lbl_choice(lbl_choice),
    .row_lbl_valid(row_lbl_valid),
    .row_lbl_level(row_lbl_level),
    .row_lbl_group(row_lbl_group),
    .row_lbl_label(row_lbl_label),
    .row_lbl_choice(row_lbl_choice),
    .rel_valid(rel_valid),
    .rel_row(rel_row),
    .rel_best(rel_best),
    .rel_best_valid(rel_best_valid),
    .rel_second(rel_second),
    .rel_second_valid(rel_second_valid),
    .rel_reliability(rel_reliability),
    .outer_rel_valid(outer_rel_valid),
    .outer_rel_row(outer_rel_row),
    .outer_rel_best(outer_rel_best),
    .outer_rel_best_valid(outer_rel_best_valid),
    .outer_rel_second(outer_rel_second),
    .outer_rel_second_valid(outer_rel_second_valid),
    .outer_rel_reliability(outer_rel_reliability),
    .cw_valid(row_cw_valid[1:0]),
    .cw_ready(row_cw_ready[1:0]),
    .cw_data(row_cw_data[1:0]),
    .cw_flip(row_cw_flip[1:0]),
    .cw_count(row_cw_count[1:0]),
    .cw_kept(row_cw_kept[1:0]),
    .station_valid(egress_valid[1:0]),
    .station_ready(egress_ready[1:0]),
    .station_data(egress_data[1:0]),
    .station_flip(egress_flip[1:0]),
    .station_count(egress_count[1:0]),
    .station_kept(egress_kept[1:0])
  );

  // rows 2 and 3 are wired to egress directly
  assign egress_valid[3:2] = row_cw_valid[3:2];
  assign row_cw_ready[3:2] = egress_ready[3:2];
  assign egress_data[3:2] = row_cw_data[3:2];
  assign egress_flip[3:2] = row_cw_flip[3:2];
  assign egress_count[3:2] = row_cw_count[3:2];
  assign egress_kept[3:2] = row_cw_kept[3:2];

  // correction and egress
  gcd_egress u_egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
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

  // row partitions, row r in partition r mod 4
  gcd_row u_row0 (
    .clk(clk),
    .rst_n(row_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0]),
    .seq_index(2'd0),
    .seq_start(row_seq_start[0]),
    .seq_level(row_seq_level[0]),
    .seq_slot(row_seq_slot[0]),
    .seq_done(row_seq_done[0]),
    .cfg_weight(row_cfg_weight[0]),
    .llr_valid(row_llr_valid[0]),
    .llr_slot(row_llr_slot[0]),
    .llr_row(row_llr_row[0]),
    .llr_half(row_llr_half[0]),
    .llr_data(row_llr_data[0]),
    .lbl_valid(row_lbl_valid[0]),
    .lbl_level(row_lbl_level[0]),
    .lbl_group(row_lbl_group[0]),
    .lbl_label(row_lbl_label[0]),
    .lbl_choice(row_lbl_choice[0]),
    .rel_valid(rel_valid[0]),
    .rel_row(rel_row[0]),
    .rel_best(rel_best[0]),
    .rel_best_valid(rel_best_valid[0]),
    .rel_second(rel_second[0]),
    .rel_second_valid(rel_second_valid[0]),
    .rel_reliability(rel_reliability[0]),
    .cw_valid(row_cw_valid[0]),
    .cw_ready(row_cw_ready[0]),
    .cw_row(),
    .cw_data(row_cw_data[0]),
    .cw_flip(row_cw_flip[0]),
    .cw_count(row_cw_count[0]),
    .cw_kept(row_cw_kept[0])
  );

  gcd_row u_row1 (
    .clk(clk),
    .rst_n(row_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1]),
    .scan_out(scan_out[1]),
    .seq_index(2'd1),
    .seq_start(row_seq_start[1]),
    .seq_level(row_seq_level[1]),
    .seq_slot(row_seq_slot[1]),
    .seq_done(row_seq_done[1]),
    .cfg_weight(row_cfg_weight[1]),
    .llr_valid(row_llr_valid[1]),
    .llr_slot(row_llr_slot[1]),
    .llr_row(row_llr_row[1]),
    .llr_half(row_llr_half[1]),
    .llr_data(row_llr_data[1]),
    .lbl_valid(row_lbl_valid[1]),
    .lbl_level(row_lbl_level[1]),
    .lbl_group(row_lbl_group[1]),
    .lbl_label(row_lbl_label[1]),
    .lbl_choice(row_lbl_choice[1]),
    .rel_valid(rel_valid[1]),
    .rel_row(rel_row[1]),
    .rel_best(rel_best[1]),
    .rel_best_valid(rel_best_valid[1]),
    .rel_second(rel_second[1]),
    .rel_second_valid(rel_second_valid[1]),
    .rel_reliability(rel_reliability[1]),
    .cw_valid(row_cw_valid[1]),
    .cw_ready(row_cw_ready[1]),
    .cw_row(),
    .cw_data(row_cw_data[1]),
    .cw_flip(row_cw_flip[1]),
    .cw_count(row_cw_count[1]),
    .cw_kept(row_cw_kept[1])
  );

  gcd_row u_row2 (
    .clk(clk),
    .rst_n(row_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2]),
    .scan_out(scan_out[2]),
    .seq_index(2'd2),
    .seq_start(row_seq_start[2]),
    .seq_level(row_seq_level[2]),
    .seq_slot(row_seq_slot[2]),
    .seq_done(row_seq_done[2]),
    .cfg_weight(row_cfg_weight[2]),
    .llr_valid(row_llr_valid[2]),
    .llr_slot(row_llr_slot[2]),
    .llr_row(row_llr_row[2]),
    .llr_half(row_llr_half[2]),
    .llr_data(row_llr_data[2]),
    .lbl_valid(row_lbl_valid[2]),
    .lbl_level(row_lbl_level[2]),
    .lbl_group(row_lbl_group[2]),
    .lbl_label(row_lbl_label[2]),
    .lbl_choice(row_lbl_choice[2]),
    .rel_valid(rel_valid[2]),
    .rel_row(rel_row[2]),
    .rel_best(rel_best[2]),
    .rel_best_valid(rel_best_valid[2]),
    .rel_second(rel_second[2]),
    .rel_second_valid(rel_second_valid[2]),
    .rel_reliability(rel_reliability[2]),
    .cw_valid(row_cw_valid[2]),
    .cw_ready(row_cw_ready[2]),
    .cw_row(),
    .cw_data(row_cw_data[2]),
    .cw_flip(row_cw_flip[2]),
    .cw_count(row_cw_count[2]),
    .cw_kept(row_cw_kept[2])
  );

  gcd_row u_row3 (
    .clk(clk),
    .rst_n(row_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3]),
    .scan_out(scan_out[3]),
    .seq_index(2'd3),
    .seq_start(row_seq_start[3]),
    .seq_level(row_seq_level[3]),
    .seq_slot(row_seq_slot[3]),
    .seq_done(row_seq_done[3]),
    .cfg_weight(row_cfg_weight[3]),
    .llr_valid(row_llr_valid[3]),
    .llr_slot(row_llr_slot[3]),
    .llr_row(row_llr_row[3]),
    .llr_half(row_llr_half[3]),
    .llr_data(row_llr_data[3]),
    .lbl_valid(row_lbl_valid[3]),
    .lbl_level(row_lbl_level[3]),
    .lbl_group(row_lbl_group[3]),
    .lbl_label(row_lbl_label[3]),
    .lbl_choice(row_lbl_choice[3]),
    .rel_valid(rel_valid[3]),
    .rel_row(rel_row[3]),
    .rel_best(rel_best[3]),
    .rel_best_valid(rel_best_valid[3]),
    .rel_second(rel_second[3]),
    .rel_second_valid(rel_second_valid[3]),
    .rel_reliability(rel_reliability[3]),
    .cw_valid(row_cw_valid[3]),
    .cw_ready(row_cw_ready[3]),
    .cw_row(),
    .cw_data(row_cw_data[3]),
    .cw_flip(row_cw_flip[3]),
    .cw_count(row_cw_count[3]),
    .cw_kept(row_cw_kept[3])
  );

  // outer partition
  gcd_outer u_outer (
    .clk(clk),
    .rst_n(outer_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[4]),
    .scan_out(scan_out[4]),
    .seq_start(seq_start),
    .seq_level(seq_level),
    .seq_done(outer_done),
    .seq_fail(outer_fail),
    .cfg_threshold(decode_threshold),
    .rel0_valid(outer_rel_valid[0]),
    .rel0_row(outer_rel_row[0]),
    .rel0_best(outer_rel_best[0]),
    .rel0_best_valid(outer_rel_best_valid[0]),
    .rel0_second(outer_rel_second[0]),
    .rel0_second_valid(outer_rel_second_valid[0]),
    .rel0_reliability(outer_rel_reliability[0]),

    .rel1_valid(outer_rel_valid[1]),
    .rel1_row(outer_rel_row[1]),
    .rel1_best(outer_rel_best[1]),
    .rel1_best_valid(outer_rel_best_valid[1]),
    .rel1_second(outer_rel_second[1]),
    .rel1_second_valid(outer_rel_second_valid[1]),
    .rel1_reliability(outer_rel_reliability[1]),

    .rel2_valid(outer_rel_valid[2]),
    .rel2_row(outer_rel_row[2]),
    .rel2_best(outer_rel_best[2]),
    .rel2_best_valid(outer_rel_best_valid[2]),
    .rel2_second(outer_rel_second[2]),
    .rel2_second_valid(outer_rel_second_valid[2]),
    .rel2_reliability(outer_rel_reliability[2]),

    .rel3_valid(outer_rel_valid[3]),
    .rel3_row(outer_rel_row[3]),
    .rel3_best(outer_rel_best[3]),
    .rel3_best_valid(outer_rel_best_valid[3]),
    .rel3_second(outer_rel_second[3]),
    .rel3_second_valid(outer_rel_second_valid[3]),
    .rel3_reliability(outer_rel_reliability[3]),

    .lbl_valid(lbl_valid),
    .lbl_level(lbl_level),
    .lbl_group(lbl_group),
    .lbl_label(lbl_label),
    .lbl_choice(lbl_choice)
  );

  // chains of the top's own flops are stitched after synthesis
  assign scan_out[7:5] = 3'b000;

endmodule
