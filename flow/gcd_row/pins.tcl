# gcd_row pins: all on the east edge, facing the spine, grouped by interface from north to south
source [file join $::env(FLOW_DIR) hooks pins.tcl]

place_edge_pins {
  {right {
    {fill {llr_*}}
    {configuration {cfg_*}}
    {sequencer {seq_*}}
    {clock {clk rst_n scan_*}}
    {labels {lbl_*}}
    {reports {rel_*}}
    {egress {cw_*}}
  }}
}
