// Report collection and label store. Reports of the four row partitions land
// in four beat registers, indexed by beat modulo four, and each complete beat
// is written in beat order as one word of best labels and one of second
// labels. The same two SRAMs serve the syndrome reads, the Chien scratch words
// and the reads of the streaming pass.
module gcd_outer_label_store
  import gcd_outer_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic level_start,
  input  logic [1:0] level,

  // reports, one port per row partition
  input  logic [3:0] report_valid,
  input  logic [3:0][4:0] report_row,
  input  logic [3:0][7:0] report_best,
  input  logic [3:0][7:0] report_second,
  input  logic [3:0] report_best_valid,
  input  logic [3:0] report_second_valid,
  input  logic [3:0] report_candidate,

  // beat written, with the rows' flags
  output logic [4:0] beats_written,
  output logic flags_write,
  output logic [3:0] flags_beat,
  output logic [7:0] flags_best_valid,
  output logic [7:0] flags_second_valid,
  output logic [7:0] flags_candidate,

  // syndrome reads of best words
  input  logic syndrome_read,
  input  logic [3:0] syndrome_beat,
  output logic syndrome_grant,

  // Chien scratch words
  input  logic scratch_write,
  input  logic [3:0] scratch_write_beat,
  input  logic [63:0] scratch_write_data,

  // streaming pass
  input  logic scratch_read,
  input  logic [3:0] scratch_read_beat,
  input  logic label_read,
  input  logic [3:0] label_read_beat,

  output logic [63:0] best_read_data,
  output logic [63:0] second_read_data
);

  logic [3:0][7:0][7:0] beat_best;
  logic [3:0][7:0][7:0] beat_second;
  logic [3:0][7:0] beat_best_valid;
  logic [3:0][7:0] beat_second_valid;
  logic [3:0][7:0] beat_candidate;
  logic [3:0][7:0] present;
  logic [3:0][7:0] slot_write;
  logic [1:0] write_slot_index;
  logic beat_complete;
  logic beat_write;

  // slot k of a beat belongs to partition k mod 4, local row bit 0 = k / 4
  for (genvar beat = 0; beat < 4; beat++) begin : g_beat
    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      localparam int PART = slot % 4;
      logic slot_clk;

      assign slot_write[beat][slot] = report_valid[PART] && report_row[PART][2:1] == 2'(beat) && report_row[PART][0] == 1'(slot / 4);

      gcd_clock_gate u_slot_gate (
        .clk(clk),
        .enable(slot_write[beat][slot]),
        .rst_n(1'b1),
        .scan_en(scan_en),
        .clk_gated(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        beat_best[beat][slot] <= report_best[PART];
        beat_second[beat][slot] <= report_second[PART];
        beat_best_valid[beat][slot] <= report_best_valid[PART];
        beat_second_valid[beat][slot] <= report_second_valid[PART];
        beat_candidate[beat][slot] <= report_candidate[PART];
      end
    end
  end

  // beats leave in order
  assign write_slot_index = beats_written[1:0];
  assign beat_complete = &present[write_slot_index];
  assign beat_write = beat_complete && !beats_written[4];

  always_ff @(posedge clk) begin
    if (!rst_n || level_start) begin
      present <= '0;
      beats_written <= '0;
    end else begin
      for (int beat = 0; beat < 4; beat++) begin
        if (beat_write && write_slot_index == 2'(beat)) begin
          present[beat] <= slot_write[beat];
        end else begin
          present[beat] <= present[beat] | slot_write[beat];
        end
      end
      if (beat_write) begin
        beats_written <= beats_written + 5'd1;
      end
    end
  end

  assign flags_write = beat_write;
  assign flags_beat = beats_written[3:0];
  assign flags_best_valid = beat_best_valid[write_slot_index];
  assign flags_second_valid = beat_second_valid[write_slot_index];
  assign flags_candidate = beat_candidate[write_slot_index];

  // best labels SRAM: collection writes first, then syndrome reads
  logic best_enable;
  logic best_write_enable;
  logic [6:0] best_address;
  logic [63:0] best_write_data;

  assign syndrome_grant = syndrome_read && !beat_write;

  always_comb begin
    best_enable = beat_write || syndrome_read || scratch_write || scratch_read || label_read;
    best_write_enable = beat_write || scratch_write;
    best_write_data = beat_write ? beat_best[write_slot_index] : scratch_write_data;
    if (beat_write) begin
      best_address = {1'b0, level, beats_written[3:0]};
    end else if (syndrome_read) begin
      best_address = {1'b0, level, syndrome_beat};
    end else if (scratch_write) begin
      best_address = {SCRATCH_PAGE, scratch_write_beat};
    end else if (scratch_read) begin
      best_address = {SCRATCH_PAGE, scratch_read_beat};
    end else begin
      best_address = {1'b0, level, label_read_beat};
    end
  end

  gcd_sram_128x64 u_best_store (
    .clk(clk),
    .enable(best_enable),
    .write(best_write_enable),
    .address(best_address),
    .write_data(best_write_data),
    .read_data(best_read_data)
  );

  // second labels SRAM
  logic second_enable;
  logic [6:0] second_address;

  assign second_enable = beat_write || label_read;
  assign second_address = beat_write ? {1'b0, level, beats_written[3:0]} : {1'b0, level, label_read_beat};

  gcd_sram_128x64 u_second_store (
    .clk(clk),
    .enable(second_enable),
    .write(beat_write),
    .address(second_address),
    .write_data(beat_second[write_slot_index]),
    .read_data(second_read_data)
  );

endmodule
