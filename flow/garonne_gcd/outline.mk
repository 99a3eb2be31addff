# garonne_gcd outline: the partition column with the north band and the east strip
# Written by flow/size_outline.py from the partitions' outlines
#   column     4 x 117.450 + 92.610 + 4 x 5 um channels
#   band       48 um north, strip 27.92 um east
export DIE_AREA = 0 0 145 632.61
export CORE_AREA = 0.54 0.54 144.45 632.07
export NORTH_BAND = 48
export CHANNEL_WIDTH = 5
