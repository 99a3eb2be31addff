# garonne_gcd outline: the partition column with the north band and the east strip
# Written by flow/size_outline.py from the partitions' outlines
#   column     4 x 163.350 + 93.150 + 4 x 5 um channels
#   band       48 um north, strip 27.92 um east
export DIE_AREA = 0 0 113 816.75
export CORE_AREA = 0.54 0.54 112.428 816.21
export NORTH_BAND = 48
export CHANNEL_WIDTH = 5
