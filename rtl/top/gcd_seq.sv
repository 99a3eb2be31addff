// Level sequencer. It tracks the two codeword slots from the claim at the
// first word of read 3 to the release by egress, and decodes full slots in
// the order they were filled. A decode drives the codeword's weights and
// thresholds, then runs levels 1 to 3, each started once the outer and all
// four row partitions have reported the end of the previous one.
module gcd_seq (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic claim_valid,
  input  logic claim_slot,
  input  logic [31:0] claim_weight,
  input  logic [23:0] claim_threshold,
  input  logic fill_done,
  input  logic fill_done_slot,
  output logic [1:0] slot_free,

  input  logic release_valid,
  input  logic release_slot,
  output logic [1:0][2:0] slot_fail,

  output logic seq_start,
  output logic [1:0] seq_level,
  output logic seq_slot,
  output logic [31:0] cfg_weight,
  output logic [23:0] cfg_threshold,

  input  logic [3:0] row_done,
  input  logic outer_done,
  input  logic outer_fail
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT
  } state_t;

  // inputs from the far ends of the spine
  logic claim_q;
  logic claim_slot_q;
  logic fill_done_q;
  logic fill_done_slot_q;
  logic release_q;
  logic release_slot_q;
  logic [3:0] row_done_q;
  logic outer_done_q;
  logic outer_fail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_q <= 1'b0;
      fill_done_q <= 1'b0;
      release_q <= 1'b0;
      row_done_q <= 4'b0000;
      outer_done_q <= 1'b0;
    end else begin
      claim_q <= claim_valid;
      fill_done_q <= fill_done;
      release_q <= release_valid;
      row_done_q <= row_done;
      outer_done_q <= outer_done;
    end
  end

  always_ff @(posedge clk) begin
    claim_slot_q <= claim_slot;
    fill_done_slot_q <= fill_done_slot;
    release_slot_q <= release_slot;
    outer_fail_q <= outer_fail;
  end

  // configuration of each slot, taken at the claim
  logic [1:0] slot_clock;
  logic [1:0][31:0] slot_weight_q;
  logic [1:0][23:0] slot_threshold_q;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    gcd_clock_gate u_slot_gate (
      .clk(clk),
      .enable(claim_q && claim_slot_q == 1'(s)),
      .rst_n(1'b1),
      .scan_en(scan_en),
      .clk_gated(slot_clock[s])
    );

    always_ff @(posedge slot_clock[s]) begin
      slot_weight_q[s] <= claim_weight;
      slot_threshold_q[s] <= claim_threshold;
    end
  end

  // slot state
  logic [1:0] busy_q;
  logic [1:0] full_q;
  logic [1:0][2:0] fail_q;
  state_t state_q;
  logic decode_slot_q;
  logic [1:0] level_q;
  logic start_q;
  logic [3:0] row_seen_q;
  logic outer_seen_q;
  logic begin_decode;
  logic level_complete;
  logic level_failed;
  logic [2:0] level_bit;

  assign begin_decode = (state_q == IDLE) && full_q[decode_slot_q];
  assign level_failed = (state_q == WAIT) && outer_done_q && outer_fail_q;
  assign level_bit = 3'b001 << (level_q - 2'd1);
  assign level_complete = (state_q == WAIT) && ((row_seen_q | row_done_q) == 4'b1111) && (outer_seen_q | outer_done_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 2'b00;
      full_q <= 2'b00;
      fail_q <= '0;
      state_q <= IDLE;
      decode_slot_q <= 1'b0;
      level_q <= 2'd1;
      start_q <= 1'b0;
      row_seen_q <= 4'b0000;
      outer_seen_q <= 1'b0;
    end else begin
      // claim and release
      for (int s = 0; s < 2; s++) begin
        if (claim_q && claim_slot_q == 1'(s)) begin
          busy_q[s] <= 1'b1;
        end else if (release_q && release_slot_q == 1'(s)) begin
          busy_q[s] <= 1'b0;
        end
      end

      // filled slots wait for the decoder
      for (int s = 0; s < 2; s++) begin
        if (fill_done_q && fill_done_slot_q == 1'(s)) begin
          full_q[s] <= 1'b1;
        end else if (begin_decode && decode_slot_q == 1'(s)) begin
          full_q[s] <= 1'b0;
        end
      end

      // level failures of the decoding slot
      for (int s = 0; s < 2; s++) begin
        if (begin_decode && decode_slot_q == 1'(s)) begin
          fail_q[s] <= 3'b000;
        end else if (level_failed && decode_slot_q == 1'(s)) begin
          fail_q[s] <= fail_q[s] | level_bit;
        end
      end

      // level sequence
      start_q <= (state_q == START);
      case (state_q)
        IDLE: begin
          if (begin_decode) begin
            level_q <= 2'd1;
            state_q <= START;
          end
        end
        START: begin
          row_seen_q <= 4'b0000;
          outer_seen_q <= 1'b0;
          state_q <= WAIT;
        end
        WAIT: begin
          row_seen_q <= row_seen_q | row_done_q;
          outer_seen_q <= outer_seen_q | outer_done_q;
          if (level_complete) begin
            if (level_q == 2'd3) begin
              decode_slot_q <= ~decode_slot_q;
              state_q <= IDLE;
            end else begin
              level_q <= level_q + 2'd1;
              state_q <= START;
            end
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // The decode's configuration is loaded a cycle ahead of its first start,
  // so that every partition samples a settled value with seq_start.
  logic config_clock;
  logic [31:0] weight_q;
  logic [23:0] threshold_q;

  gcd_clock_gate u_config_gate (
    .clk(clk),
    .enable(begin_decode),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(config_clock)
  );

  always_ff @(posedge config_clock) begin
    weight_q <= slot_weight_q[decode_slot_q];
    threshold_q <= slot_threshold_q[decode_slot_q];
  end

  assign slot_free = ~busy_q;
  assign slot_fail = fail_q;
  assign seq_start = start_q;
  assign seq_level = level_q;
  assign seq_slot = decode_slot_q;
  assign cfg_weight = weight_q;
  assign cfg_threshold = threshold_q;

endmodule
