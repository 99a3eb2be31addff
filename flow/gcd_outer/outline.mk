# gcd_outer outline at 56% utilization after the scan swap, with taps
# Written by flow/size_outline.py from the synthesized netlist
#   cells        23926     3249.8 um2 synthesized
#   scan swap     3116     3476.9 um2 with SDFH flops
#   taps          1695       49.4 um2 estimated
#   macros           2      722.3 um2
#   core       82.890 x 91.530 um, 56.0%
export DIE_AREA = 0 0 84 92.61
export CORE_AREA = 0.54 0.54 83.43 92.07
export OUTLINE_UTILIZATION = 56
