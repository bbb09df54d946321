# Sourced ahead of every global route of the top: the flow's (global_route.tcl) and the ECO's (eco.tcl).

# TOP ROUTING LAYER
# Over the banks, which block M1 to M6, M7 is the only free layer, and every south pin's net must climb it to the
# spine. With M7 as the top routing layer, the global router reads M7 at 1,597,836 resources against 2,210,927
# with M8 above it, and no guide crossed a lower bank on M7: the south nets went round along the die's bottom
# edge and up the channel and the die's sides on M3, up to 746 um long, which gave the 166 slew misses of the
# top's sign-off (up to 2.0 ns), and its global route took 42 minutes and 30 overflow rounds (6 minutes and 16
# rounds with M7 whole). The router is given M8 with no capacity, so that M7 keeps its tracks and no guide is on
# M8 (the detailed router is given M2-M7 again after global route: global_route_post.tcl, and eco.tcl). With
# the 77 south nets alone, M7 then carried them over the banks after one overflow round, where it had carried
# none after 18 rounds.
set_routing_layers -signal M2-M8
set_global_routing_layer_adjustment M8 1.0

# GLOBAL ROUTE CAPACITY
# The spine carries the broadcast, fill, query, partial and result buses past the prefix macros, and the first
# global route of the top left 4,900 overflowed cells there after ten rounds with the platform's 25% reserve on
# every layer. The reserve is cut to 15% on M2 and M3 and 5% above, where the wires are long and few pins are.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M7 0.05
