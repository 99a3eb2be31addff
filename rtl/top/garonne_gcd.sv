// Top level: port list fixed by the interface description. Body to follow.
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

endmodule
