# Kept nets of the ECO row whose wires the marker rounds route again ahead of
# need (flow/eco/clean_rounds.sh, ECO_RIP_AHEAD). Each is a scan net whose
# kept wire meets an SDFH flop's scan pin off the pin's access points, so
# that the router stops with DRT-1231 as soon as one of its later passes
# takes the net in, ten to thirty minutes into a round. Trial eco-o's round
# stopped on each of them in this order (the last three also in trial
# eco-m), and its signed-off round routed all four again; the router is
# deterministic, so the same rebuild stops on them again. A net that an
# earlier round has routed is not taken again.
net3947
net4036
net6263
net4028
