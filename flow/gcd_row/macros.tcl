# gcd_row macros: LLR banks on the west edge, candidate list on the south edge
source [file join $::env(FLOW_DIR) hooks macros.tcl]
lassign [core_box] left bottom right top

# LLR banks
# Bank 0 above bank 1, pins east towards the fill and fetch logic
set banks [macros_of fakeram_256x64]
west_stack $banks 4.0

# Candidate list
# On the south edge where the list selector goes, pins east. The ECO that
# changes the list selector's merge gets a lightly filled area east of it,
# starting past the rows' endcaps 4 um from the macro, since detailed
# placement fails an endcap under a blockage (DPL-0004).
set candidate [macros_of fakeram7_64x28]
lassign [macro_size $candidate] width height
set x [expr {$left + 0.55 * ($right - $left)}]
place_macro -macro_name [$candidate getName] -location [list $x $bottom] -orientation MY

set eco_left [expr {$x + $width + 5.0}]
partial_blockage $eco_left $bottom [expr {$eco_left + 10.0}] [expr {$bottom + 6.0}] 30
