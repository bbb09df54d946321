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
