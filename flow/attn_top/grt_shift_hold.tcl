# HOLD IN SHIFT, AT GLOBAL ROUTE
# Run by the flow between global and detailed route, on the global-route database, in a session of its own.
# Shift strobes scan_in and the three reset pins from each clock's mean arrival and checks their hold there
# (attn_top_shift.sdc), where func, and with it the flow's SDC, bounds them with no hold relation; the routed
# tops of the earlier passes missed hold in shift on those paths alone (rst_n into u_reset/u_core_sync, scan_in into
# the lockup latches). So the flow repairs hold once more, timed with the shift constraints at both corners on the
# global routes, and routes the changed nets again. The database keeps the flow's SDC (5_1_grt.sdc).
# env: VARS, ODB, OUT, NUM_CORES, HOLD_SLACK_MARGIN
source $::env(VARS)
set_thread_count $::env(NUM_CORES)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(ODB)
set ::clock_tree_built 1
set here [pwd]
cd $::env(ATTN_ROOT)
read_sdc constraints/attn_top_shift.sdc
cd $here
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
source $::env(FLOW_DIR)/attn_top/route_layers.tcl
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} { set_dont_use $::env(DONT_USE_CELLS) }
if {![grt::have_routes]} { utl::error FLW 876 "No global routes in $::env(ODB)." }
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_tns -min -digits 1
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
# The nets routed first (clock_route.tcl) keep their wires here, and global route does not route them again, so
# no cell on them may move: legalization that moved their registers and buffers left pins off their wires, and
# the estimate after it read those nets without a route to the moved pins (EST-0026). Every placed cell with a
# pin on a wired net is held while the new buffers are legalized, and released after.
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}
utl::info FLW 866 "Hold in shift at global route: [llength $held] cells on wired nets held during legalization."
global_route -start_incremental
detailed_placement -max_displacement {3200 640}
foreach inst $held { $inst setPlacementStatus PLACED }
global_route -end_incremental -allow_congestion
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_tns -min -digits 1
utl::info FLW 875 "Hold in shift at global route: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added."
write_db $::env(OUT)
