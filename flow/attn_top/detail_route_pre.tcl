# BEFORE DETAILED ROUTE
# The clock nets, and the broadcasts that the configuration names, were routed first (flow/clock_route.tcl) and
# kept their wires through global route, which routed the other nets round them. Their wires are removed here, and
# the detailed router routes them again with every other net, along the guides of that first route, which global
# route left in place.
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] eq "NULL"} continue
  if {[$net getSigType] ne "CLOCK" && [odb::dbBoolProperty_find $net attn_routed_first] eq "NULL"} continue
  if {![llength [$net getGuides]]} { utl::error FLW 869 "Net [$net getName] has wires but no guides." }
  odb::dbWire_destroy [$net getWire]
  incr removed
}
utl::info FLW 868 "Wires of $removed nets routed first removed before detailed route."
