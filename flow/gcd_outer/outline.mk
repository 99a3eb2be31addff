# gcd_outer outline at 56% utilization after the scan swap, with taps
# Written by flow/size_outline.py from the synthesized netlist
#   cells        23573     3261.2 um2 synthesized
#   scan swap     3156     3491.3 um2 with SDFH flops
#   taps          1705       49.7 um2 estimated
#   macros           2      722.3 um2
#   core       82.890 x 92.070 um, 55.9%
export DIE_AREA = 0 0 84 93.15
export CORE_AREA = 0.54 0.54 83.43 92.61
export OUTLINE_UTILIZATION = 56
