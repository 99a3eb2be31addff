// Row control: runs a level's 32 rows through fetch, finder and lanes in
// periods of four cycles. In a period one row is fetched (magnitude planes,
// then the hard decisions, which end the period), the row before it is in
// the finder, and the row before that is issued to the lanes, N_LANES test
// patterns a cycle from phase 1 to phase 0 of the next period. A period is
// stretched at phase 3 when the banks are busy with fill, descriptor or
// egress, or when no row context is free for the finder's row. Row results
// from the list selector become reports, and at level 3 also descriptors,
// built from the candidate SRAM read back two cycles after its write.
module gcd_row_ctrl
  import gcd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [1:0] partition,
  input  logic start_valid,
  input  logic [1:0] start_level,
  input  logic start_slot,
  output logic seq_done,

  input  logic label_valid,
  input  logic [1:0] label_level,
  input  logic [3:0] label_group,
  input  logic [63:0] label_data,
  input  logic [15:0] label_choice,

  output logic fetch_request,
  output logic [7:0] fetch_address,
  output logic [1:0] fetch_plane,
  input  logic fetch_grant,
  input  logic [127:0] magnitude_low,
  input  logic [127:0] magnitude_high,

  output logic lrb_step,
  output logic [1:0] lrb_phase,
  input  logic [6:0] syndrome1,
  input  logic [6:0] syndrome3,
  input  logic [6:0] syndrome5,
  input  logic [6:0] syndrome7,
  input  logic [2:0] x_checks,
  input  logic parity,
  input  logic [27:0] lrb_position,
  input  logic [27:0] lrb_c1,
  input  logic [27:0] lrb_c3,
  input  logic [27:0] lrb_c5,
  input  logic [27:0] lrb_c7,
  input  logic [11:0] lrb_cx,
  input  logic [31:0] lrb_weight,

  output logic [N_LANES-1:0] issue_valid,
  output logic [7:0] issue_tag,
  output logic [1:0] issue_context,
  output logic [N_LANES-1:0][3:0] issue_pattern,
  output logic [1:0] issue_level,
  output logic [6:0] issue_syndrome1,
  output logic [6:0] issue_syndrome3,
  output logic [6:0] issue_syndrome5,
  output logic [6:0] issue_syndrome7,
  output logic [2:0] issue_x_residual,
  output logic issue_parity,
  output logic [27:0] issue_lrb_position,
  output logic [27:0] issue_lrb_c1,
  output logic [27:0] issue_lrb_c3,
  output logic [27:0] issue_lrb_c5,
  output logic [27:0] issue_lrb_c7,
  output logic [11:0] issue_lrb_cx,
  output logic [31:0] issue_lrb_weight,

  input  logic [1:0] lookup_context,
  output logic [255:0] lookup_magnitude,
  input  logic lane_out_valid,
  input  logic [7:0] lane_out_tag,
  input  logic [1:0] lane_out_context,

  input  logic result_valid,
  input  logic [4:0] result_row,
  input  logic best_valid,
  input  logic [7:0] best_label,
  input  logic [7:0] best_metric,
  input  logic second_valid,
  input  logic [7:0] second_label,
  input  logic [7:0] second_metric,
  output logic candidate_read,
  output logic [5:0] candidate_read_address,
  input  logic [27:0] candidate_read_data,

  output logic descriptor_request,
  output logic [7:0] descriptor_address,
  output logic [127:0] descriptor_data,
  input  logic descriptor_grant,

  output logic egress_request,
  output logic [7:0] egress_address,
  output logic egress_descriptor,
  input  logic egress_grant,
  input  logic [127:0] read_data,
  input  logic egress_hard_valid,
  input  logic egress_descriptor_valid,

  input  logic cw_ready,
  output logic cw_valid,
  output logic [4:0] cw_row,
  output logic [127:0] cw_data,
  output logic [48:0] cw_flip,
  output logic [2:0] cw_count,
  output logic cw_kept,

  output logic rel_valid,
  output logic [4:0] rel_row,
  output logic [7:0] rel_best,
  output logic rel_best_valid,
  output logic [7:0] rel_second,
  output logic rel_second_valid,
  output logic [7:0] rel_reliability
);

  localparam int ISSUE_CYCLES = (16 + N_LANES - 1) / N_LANES;

  localparam logic [1:0] PLANE_HARD = 2'd0;
  localparam logic [1:0] PLANE_LOW = 2'd1;
  localparam logic [1:0] PLANE_HIGH = 2'd2;

  // tag bit of a row's last group
  localparam int TAG_LAST = 6;

  if (ISSUE_CYCLES > 4) begin : g_lane_check
    $error("the finder needs a row every four cycles, so N_LANES must be at least 4");
  end

  // Level start

  logic level_active;
  logic [1:0] level;
  logic slot;
  logic start_pending;
  logic [1:0] pending_level;
  logic pending_slot;
  logic begin_level;
  logic descriptor_busy;
  logic level_done;

  // A start that comes before the previous level has finished waits here.
  assign begin_level = (start_valid | start_pending) & ~level_active & ~descriptor_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      level_active <= 1'b0;
    end else begin
      start_pending <= (start_pending | start_valid) & ~begin_level;
      level_active <= begin_level | (level_active & ~level_done);
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid && !start_pending) begin
      pending_level <= start_level;
      pending_slot <= start_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= 2'd1;
      slot <= 1'b0;
    end else if (begin_level) begin
      level <= start_pending ? pending_level : start_level;
      slot <= start_pending ? pending_slot : start_slot;
    end
  end

  // Periods

  logic running;
  logic [1:0] phase;
  logic extension;
  logic step;
  logic period_end;

  logic fetch_on;
  logic [4:0] fetch_row;
  logic [7:0] fetch_base;
  logic low_done;
  logic high_done;

  logic finder_on;
  logic [4:0] finder_row;
  logic finder_copied;
  logic [1:0] finder_context;

  logic load_on;
  logic [4:0] load_row;
  logic [1:0] load_context;

  logic issue_on;

  logic context_available;
  logic [1:0] context_index;
  logic copy_now;
  logic finder_ready;
  logic hard_granted;

  assign step = running & ~extension;

  // The finder's magnitudes go to a context in phase 3, or later in a
  // stretched period; the next row's magnitudes may only land after that.
  assign copy_now = running & (phase == 2'd3) & finder_on & ~finder_copied & context_available;
  assign finder_ready = ~finder_on | finder_copied | copy_now;

  always_comb begin
    fetch_request = 1'b0;
    fetch_plane = PLANE_LOW;
    if (running && fetch_on) begin
      if (!low_done) begin
        fetch_request = 1'b1;
      end else if (!high_done) begin
        fetch_plane = PLANE_HIGH;
        fetch_request = phase[1] & (~finder_on | finder_copied | context_available);
      end else begin
        fetch_plane = PLANE_HARD;
        fetch_request = (phase == 2'd3) & finder_ready;
      end
    end
  end

  assign fetch_address = fetch_base + {6'd0, fetch_plane};
  assign hard_granted = fetch_grant & (fetch_plane == PLANE_HARD);

  // the hard-decision read is the last of a row and ends the period
  assign period_end = running & (phase == 2'd3) & (~fetch_on | hard_granted) & finder_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= 2'd0;
      extension <= 1'b0;
    end else if (begin_level) begin
      running <= 1'b1;
      phase <= 2'd0;
      extension <= 1'b0;
    end else if (running) begin
      running <= fetch_on | finder_on | load_on | issue_on;
      if (period_end) begin
        phase <= 2'd0;
        extension <= 1'b0;
      end else if (phase == 2'd3) begin
        extension <= 1'b1;
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  // stage valid bits and fetch progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_on <= 1'b0;
      finder_on <= 1'b0;
      load_on <= 1'b0;
      low_done <= 1'b0;
      high_done <= 1'b0;
      finder_copied <= 1'b0;
    end else if (begin_level) begin
      fetch_on <= 1'b1;
      finder_on <= 1'b0;
      load_on <= 1'b0;
      low_done <= 1'b0;
      high_done <= 1'b0;
      finder_copied <= 1'b0;
    end else if (period_end) begin
      fetch_on <= fetch_on & (fetch_row != 5'd31);
      finder_on <= fetch_on;
      load_on <= finder_on;
      low_done <= 1'b0;
      high_done <= 1'b0;
      finder_copied <= 1'b0;
    end else begin
      if (fetch_grant && fetch_plane == PLANE_LOW) begin
        low_done <= 1'b1;
      end
      if (fetch_grant && fetch_plane == PLANE_HIGH) begin
        high_done <= 1'b1;
      end
      if (copy_now) begin
        finder_copied <= 1'b1;
      end
    end
  end

  // stage rows
  logic stage_clock;

  gcd_clock_gate u_stage_gate (
    .clk(clk),
    .enable(begin_level | period_end | copy_now),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (begin_level) begin
      fetch_row <= '0;
      fetch_base <= (start_pending ? pending_slot : start_slot) ? 8'd96 : 8'd0;
    end else if (period_end) begin
      fetch_row <= fetch_row + 5'd1;
      fetch_base <= fetch_base + 8'd3;
      finder_row <= fetch_row;
      load_row <= finder_row;
      load_context <= copy_now ? context_index : finder_context;
    end else begin
      finder_context <= context_index;
    end
  end

  assign lrb_step = step & (finder_on | load_on);
  assign lrb_phase = phase;

  // Issue

  logic issue_load;
  logic [4:0] issue_row;
  logic [7:0] key1;
  logic [7:0] key2;
  logic [7:0] hard_label;
  logic [1:0] group;

  assign issue_load = step & (phase == 2'd0) & load_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_on <= 1'b0;
    end else if (step && phase == 2'd0) begin
      issue_on <= load_on;
    end
  end

  always_comb begin
    case (level)
      2'd1: hard_label = {x_checks[0], syndrome3};
      2'd2: hard_label = {x_checks[1], syndrome5};
      default: hard_label = {x_checks[2], syndrome7};
    endcase
  end

  logic issue_clock;

  gcd_clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue_load),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(issue_clock)
  );

  // the coset of the corrected labels of earlier levels
  always_ff @(posedge issue_clock) begin
    issue_row <= load_row;
    issue_context <= load_context;
    issue_syndrome1 <= syndrome1;
    issue_syndrome3 <= syndrome3 ^ ((level != 2'd1) ? key1[6:0] : 7'd0);
    issue_syndrome5 <= syndrome5 ^ ((level == 2'd3) ? key2[6:0] : 7'd0);
    issue_syndrome7 <= syndrome7;
    issue_x_residual[0] <= x_checks[0] ^ ((level != 2'd1) & key1[7]);
    issue_x_residual[1] <= x_checks[1] ^ ((level == 2'd3) & key2[7]);
    issue_x_residual[2] <= x_checks[2];
    issue_parity <= parity;
    issue_lrb_position <= lrb_position;
    issue_lrb_c1 <= lrb_c1;
    issue_lrb_c3 <= lrb_c3;
    issue_lrb_c5 <= lrb_c5;
    issue_lrb_c7 <= lrb_c7;
    issue_lrb_cx <= lrb_cx;
    issue_lrb_weight <= lrb_weight;
  end

  // phase 1 issues the first group, phase 0 of the next period the fourth
  assign group = phase - 2'd1;

  always_comb begin
    for (int l = 0; l < N_LANES; l++) begin
      issue_pattern[l] = 4'(N_LANES * group + l);
      issue_valid[l] = step & issue_on & ({1'b0, group} < 3'(ISSUE_CYCLES)) & (N_LANES * group + l < 16);
    end
  end

  assign issue_tag = {1'b0, group == 2'(ISSUE_CYCLES - 1), group == 2'd0, issue_row};
  assign issue_level = level;

  // Row contexts

  // magnitude of position j at bits 2j + 1 and 2j
  function automatic logic [255:0] interleave(input logic [127:0] high, input logic [127:0] low);
    logic [255:0] result;
    for (int j = 0; j < 128; j++) begin
      result[2 * j +: 2] = {high[j], low[j]};
    end
    return result;
  endfunction

  logic lane_row_done;
  logic [27:0] release_lrb_position;
  logic [7:0] release_hard_label;

  assign lane_row_done = lane_out_valid & lane_out_tag[TAG_LAST];

  gcd_row_context u_context (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .allocate(copy_now),
    .magnitude(interleave(magnitude_high, magnitude_low)),
    .available(context_available),
    .allocate_index(context_index),
    .info_write(issue_load),
    .info_index(load_context),
    .info_lrb_position(lrb_position),
    .info_hard_label(hard_label),
    .release_valid(lane_row_done),
    .release_index(lane_out_context),
    .release_lrb_position(release_lrb_position),
    .release_hard_label(release_hard_label),
    .lookup_index(lookup_context),
    .lookup_magnitude(lookup_magnitude)
  );

  // A row's values stay here from its last lane output to its result,
  // three cycles later, and the next row's come at least four cycles later.
  logic [27:0] row_lrb_position;
  logic [7:0] row_hard_label;
  logic row_clock;

  gcd_clock_gate u_row_gate (
    .clk(clk),
    .enable(lane_row_done),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_lrb_position <= release_lrb_position;
    row_hard_label <= release_hard_label;
  end

  // Reports

  logic [4:0] report_count;

  assign level_done = result_valid & (report_count == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_count <= '0;
      rel_valid <= 1'b0;
      seq_done <= 1'b0;
    end else begin
      rel_valid <= result_valid;
      seq_done <= level_done;
      if (begin_level) begin
        report_count <= '0;
      end else if (result_valid) begin
        report_count <= report_count + 5'd1;
      end
    end
  end

  logic report_clock;

  gcd_clock_gate u_report_gate (
    .clk(clk),
    .enable(result_valid),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(report_clock)
  );

  // A row without a valid candidate reports its hard decision's label.
  always_ff @(posedge report_clock) begin
    rel_row <= result_row;
    rel_best_valid <= best_valid;
    rel_second_valid <= second_valid;
    if (!best_valid) begin
      rel_best <= row_hard_label;
      rel_second <= '0;
      rel_reliability <= '0;
    end else if (!second_valid) begin
      rel_best <= best_label;
      rel_second <= '0;
      rel_reliability <= 8'd255;
    end else begin
      rel_best <= best_label;
      rel_second <= second_label;
      rel_reliability <= second_metric - best_metric;
    end
  end

  // Descriptors (level 3)

  // describe[k] marks the k-th cycle after a level-3 row result
  logic [5:1] describe;
  logic [4:0] describe_row;
  logic [27:0] describe_lrb_position;
  logic [27:0] entry;
  logic [51:0] flip_list;
  logic [51:0] best_list;
  logic descriptor_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      describe <= '0;
    end else begin
      describe <= {describe[4:1], result_valid & (level == 2'd3)};
    end
  end

  logic describe_clock;

  gcd_clock_gate u_describe_gate (
    .clk(clk),
    .enable(describe[1]),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(describe_clock)
  );

  always_ff @(posedge describe_clock) begin
    describe_row <= result_row;
    describe_lrb_position <= row_lrb_position;
  end

  // best's entry is read in the second cycle after its write, second's next
  assign candidate_read = describe[2] | describe[3];
  assign candidate_read_address = {describe_row, describe[3]};

  logic entry_clock;

  gcd_clock_gate u_entry_gate (
    .clk(clk),
    .enable(describe[3] | describe[4]),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry <= candidate_read_data;
  end

  gcd_flip_list u_flip_list (
    .entry(entry),
    .lrb_position(describe_lrb_position),
    .flip_list(flip_list)
  );

  logic best_list_clock;

  gcd_clock_gate u_best_list_gate (
    .clk(clk),
    .enable(describe[4]),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(best_list_clock)
  );

  always_ff @(posedge best_list_clock) begin
    best_list <= flip_list;
  end

  // Only fill ranks above a descriptor write and blocks at most three
  // cycles, so the write is out before the next row's list is ready.
  logic descriptor_clock;

  gcd_clock_gate u_descriptor_gate (
    .clk(clk),
    .enable(describe[5]),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(descriptor_clock)
  );

  // Descriptors live in the top quarter of the bank's addresses, so only
  // the slot and the row are registered.
  logic [5:0] descriptor_entry;

  always_ff @(posedge descriptor_clock) begin
    descriptor_entry <= {slot, describe_row};
    descriptor_data <= {12'd0, flip_list, 12'd0, best_list};
  end

  assign descriptor_address = {2'b11, descriptor_entry};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_pending <= 1'b0;
    end else begin
      descriptor_pending <= describe[5] | (descriptor_pending & ~descriptor_grant);
    end
  end

  assign descriptor_request = descriptor_pending;
  assign descriptor_busy = (|describe) | descriptor_pending;

  // Per-row record and egress

  logic choices_done;
  logic choice_slot;
  logic [4:0] choice_row;
  logic [1:0] choice;

  gcd_row_record u_record (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .partition(partition),
    .decode_slot(slot),
    .label_valid(label_valid),
    .label_level(label_level),
    .label_group(label_group),
    .label_data(label_data),
    .label_choice(label_choice),
    .choices_done(choices_done),
    .key_row(load_row),
    .key1(key1),
    .key2(key2),
    .choice_slot(choice_slot),
    .choice_row(choice_row),
    .choice(choice)
  );

  gcd_row_egress u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start_valid(choices_done),
    .start_slot(slot),
    .descriptors_idle(~descriptor_busy),
    .egress_request(egress_request),
    .egress_address(egress_address),
    .egress_descriptor(egress_descriptor),
    .egress_grant(egress_grant),
    .read_data(read_data),
    .hard_valid(egress_hard_valid),
    .descriptor_valid(egress_descriptor_valid),
    .choice_slot(choice_slot),
    .choice_row(choice_row),
    .choice(choice),
    .ready(cw_ready),
    .cw_valid(cw_valid),
    .cw_row(cw_row),
    .cw_data(cw_data),
    .cw_flip(cw_flip),
    .cw_count(cw_count),
    .cw_kept(cw_kept)
  );

endmodule
