# AFTER GLOBAL ROUTE
# Global route had M8 with no capacity (global_route.tcl), so no guide is on it; the detailed router keeps to
# M2-M7, the top's routing layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set guides_on_m8 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "M8"} { incr guides_on_m8 }
  }
}
if {$guides_on_m8} { utl::error FLW 959 "$guides_on_m8 global-route guides are on M8." }
utl::info FLW 959 "No global-route guide is on M8."

# NETS ROUTED FIRST, RELEASED
# The nets and cells held through the stage's repairs (global_route.tcl) are released. A held cell that left FIRM
# fails the stage; a held net that lost its wires (a free cell on it was moved, and global route routed it again)
# is routed by its guides like any other, and is counted.
if {![info exists ::attn_held_nets]} { utl::error FLW 863 "The nets routed first were not held in this stage." }
set unwired 0
foreach net $::attn_held_nets {
  if {[$net getWire] eq "NULL"} { incr unwired }
  $net setDoNotTouch 0
}
foreach inst $::attn_held_insts {
  if {[$inst getPlacementStatus] ne "FIRM"} { utl::error FLW 863 "[$inst getName] was moved out of FIRM in global route." }
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
if {$unwired} { utl::warn FLW 864 "$unwired nets routed first lost their wires in global route." }
utl::info FLW 863 "Released after global route: [llength $::attn_held_nets] nets routed first with their wires,\
  [llength $::attn_held_insts] cells."
