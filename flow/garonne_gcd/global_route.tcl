# Top: clock nets on M5 to M7
#
# The flow estimates clock wires with M5's resistance (hooks/set_rc.tcl).
# In the first top layout the router laid half of the clock wiring on M2 and
# M3 instead (5,200 of 9,300 um), and the extracted tree came out slower than
# the estimate that hold repair had worked to: 240 of the top's endpoints
# missed hold at the fast corner by up to 45 ps.
set_routing_layers -signal M2-M7 -clock M5-M7
