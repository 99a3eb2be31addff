// Level sequencer of the outer partition: collection, syndromes, key
// equation with the first Chien pass, and the streaming pass
module gcd_outer_control (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic seq_start,
  input  logic [1:0] seq_level,
  input  logic [23:0] cfg_threshold,

  output logic [1:0] level,
  output logic [5:0] limit,
  output logic [7:0] threshold,

  input  logic all_written,
  output logic select_start,
  input  logic syndrome_done,
  output logic key_start,
  input  logic omega_ready,
  input  logic roots_done,
  input  logic length_fail,
  input  logic [6:0] length,
  input  logic [7:0] root_count,
  input  logic overflow,
  output logic stream_start,
  output logic fail,
  output logic level_fail,
  input  logic beat_last,

  output logic level_done
);

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    SYNDROME,
    KEY,
    STREAM
  } state_t;

  state_t state;

  assign select_start = state == COLLECT && all_written;
  assign key_start = state == SYNDROME && syndrome_done;
  assign stream_start = state == KEY && omega_ready && roots_done;
  assign limit = level == 2'd1 ? 6'd32 : (level == 2'd2 ? 6'd16 : 6'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      level_done <= 1'b0;
    end else begin
      level_done <= state == STREAM && beat_last;
      if (seq_start) begin
        state <= COLLECT;
      end else begin
        case (state)
          COLLECT: begin
            if (select_start) begin
              state <= SYNDROME;
            end
          end
          SYNDROME: begin
            if (key_start) begin
              state <= KEY;
            end
          end
          KEY: begin
            if (stream_start) begin
              state <= STREAM;
            end
          end
          STREAM: begin
            if (beat_last) begin
              state <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // level settings, taken at the start of the level
  logic settings_clk;
  logic [7:0] level_threshold;

  always_comb begin
    case (seq_level)
      2'd1: level_threshold = cfg_threshold[7:0];
      2'd2: level_threshold = cfg_threshold[15:8];
      default: level_threshold = cfg_threshold[23:16];
    endcase
  end

  gcd_clock_gate u_settings_gate (
    .clk(clk),
    .enable(seq_start),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    level <= seq_level;
    threshold <= level_threshold;
  end

  // Labels stay uncorrected only when decoding fails; an erasure overflow
  // fails the level but keeps the decoded labels.
  logic decode_fail;

  assign decode_fail = length_fail || {1'b0, length} != root_count;

  always_ff @(posedge clk) begin
    if (stream_start) begin
      fail <= decode_fail;
      level_fail <= decode_fail || overflow;
    end
  end

endmodule
