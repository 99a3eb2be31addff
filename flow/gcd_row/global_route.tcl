# Row partition: routing capacity held back for the detailed router

# With the platform's 25% on every layer, global routing overflowed by one or
# two tracks in about 900 gcells of the band south of the LLR banks, where
# the banks' read data and the lanes' operands cross. 15% leaves the
# detailed router room at this utilization and clears that overflow.
set_global_routing_layer_adjustment M2-M6 0.15
