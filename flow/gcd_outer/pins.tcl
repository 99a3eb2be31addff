# gcd_outer pins: all on the east edge, facing the spine, grouped by interface from north to south

# Reports of R0 and R1 come from the north and those of R2 and R3 from the
# south; labels leave from the middle towards all four.
source [file join $::env(FLOW_DIR) hooks pins.tcl]

place_edge_pins {
  {right {
    {row0 {rel0_*}}
    {row1 {rel1_*}}
    {sequencer {seq_*}}
    {configuration {cfg_*}}
    {clock {clk rst_n scan_*}}
    {labels {lbl_*}}
    {row2 {rel2_*}}
    {row3 {rel3_*}}
  }}
}
