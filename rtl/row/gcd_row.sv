// Row partition: port list fixed by the interface description. Body to follow.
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

endmodule
