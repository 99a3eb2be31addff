// Outer partition: port list fixed by the interface description. Body to follow.
module gcd_outer
  import gcd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_in,
  output logic scan_out,

  input  logic seq_start,
  input  logic [1:0] seq_level,
  output logic seq_done,
  output logic seq_fail,

  input  logic [23:0] cfg_threshold,

  input  logic rel0_valid,
  input  logic [4:0] rel0_row,
  input  logic [7:0] rel0_best,
  input  logic rel0_best_valid,
  input  logic [7:0] rel0_second,
  input  logic rel0_second_valid,
  input  logic [7:0] rel0_reliability,

  input  logic rel1_valid,
  input  logic [4:0] rel1_row,
  input  logic [7:0] rel1_best,
  input  logic rel1_best_valid,
  input  logic [7:0] rel1_second,
  input  logic rel1_second_valid,
  input  logic [7:0] rel1_reliability,

  input  logic rel2_valid,
  input  logic [4:0] rel2_row,
  input  logic [7:0] rel2_best,
  input  logic rel2_best_valid,
  input  logic [7:0] rel2_second,
  input  logic rel2_second_valid,
  input  logic [7:0] rel2_reliability,

  input  logic rel3_valid,
  input  logic [4:0] rel3_row,
  input  logic [7:0] rel3_best,
  input  logic rel3_best_valid,
  input  logic [7:0] rel3_second,
  input  logic rel3_second_valid,
  input  logic [7:0] rel3_reliability,

  output logic lbl_valid,
  output logic [1:0] lbl_level,
  output logic [3:0] lbl_group,
  output logic [63:0] lbl_label,
  output logic [15:0] lbl_choice
);

endmodule
