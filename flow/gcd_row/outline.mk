# gcd_row outline at 56% utilization after the scan swap, with taps
# Written by flow/size_outline.py from the synthesized netlist
#   cells        42206     5466.1 um2 synthesized
#   scan swap     6656     5951.3 um2 with SDFH flops
#   taps          3005       87.6 um2 estimated
#   macros           3     1492.3 um2
#   core       82.890 x 162.270 um, 56.0%
export DIE_AREA = 0 0 84 163.35
export CORE_AREA = 0.54 0.54 83.43 162.81
export OUTLINE_UTILIZATION = 56
