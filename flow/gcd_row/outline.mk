# gcd_row outline at 56% utilization after the scan swap, with taps
# Written by flow/size_outline.py from the synthesized netlist
#   cells        41726     5428.4 um2 synthesized
#   scan swap     6656     5913.6 um2 with SDFH flops
#   taps          2586       75.4 um2 estimated
#   macros           3     1492.3 um2
#   core       114.912 x 116.370 um, 55.9%
export DIE_AREA = 0 0 116 117.45
export CORE_AREA = 0.54 0.54 115.452 116.91
export OUTLINE_UTILIZATION = 56
