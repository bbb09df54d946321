# REPAIRS AT GLOBAL ROUTE, AFTER THE STAGE
# Run by the flow between global and detailed route, on the global-route database, in a session of its own for
# each SDC: first with the flow's SDC (setup, then hold), then with the shift constraints (hold).
# * The broadcasts routed first (clock_route.tcl) and the repeaters wholly inside them are held through global
#   route's own repairs (global_route.tcl), so their sizing was last judged at the tree stage, on placement
#   parasitics: on the routed top of 3b20401 the broadcast into u_bank1/query_data[22] read -41.3 ps of setup at
#   SS. Here, released, they are timed on the global routes and their cells are sized again with every other.
# * Shift strobes scan_in and the three reset pins from each clock's mean arrival and checks their hold there, and
#   times clk and hclk together (attn_top_shift.sdc). The second session repairs hold with those constraints at
#   both corners.
# Each session legalizes its new and resized cells with every cell on a wired net (the clock nets, whose wires
# stay) held, and routes the changed nets again. The database keeps the flow's SDC (5_1_grt.sdc).
# env: VARS, ODB, OUT, NUM_CORES, GRT_SDC (a file under constraints/), GRT_REPAIRS (setup and/or hold),
#      SETUP_SLACK_MARGIN, HOLD_SLACK_MARGIN
source $::env(VARS)
set_thread_count $::env(NUM_CORES)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
set here [pwd]
cd $::env(ATTN_ROOT)
read_sdc constraints/$::env(GRT_SDC)
cd $here
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
source $::env(FLOW_DIR)/attn_top/route_layers.tcl
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} { set_dont_use $::env(DONT_USE_CELLS) }
if {![grt::have_routes]} { utl::error FLW 876 "No global routes in $::env(ODB)." }
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set cells_before [llength [$block getInsts]]
# setup: setup repair by Vt swaps and upsizing alone. The broadcasts routed first keep their wires here, and the
# resizer builds a net's buffer tree from a route that those wires give, which can miss a pin that global route's
# repairs moved (RSZ-0074 on net16056 of fe6fe6d's top, in repair_design); buffer removal's estimate crashed the
# resizer on that database (a segmentation fault in Resizer::stitchTrees). Their wires removed and the nets routed
# again globally, the broadcasts went round the spine (setup -46.3 ps against -36.4 ps) and RSZ-0074 stood.
# hold: hold, with setup held at zero margin.
foreach repair $::env(GRT_REPAIRS) {
  switch $repair {
    setup { repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -sequence vt_swap,sizeup \
      -skip_buffer_removal -verbose }
    hold { repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose }
    default { utl::error FLW 865 "Unknown repair at global route: $repair" }
  }
}
# The clock nets keep their wires here, and global route does not route them again, so no cell on them may move:
# legalization that moved their registers and buffers left pins off their wires, and the estimate after it read
# those nets without a route to the moved pins (EST-0026). Every placed cell with a pin on a wired net is held
# while the new buffers are legalized, and released after.
set held {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}
utl::info FLW 866 "Repairs at global route: [llength $held] cells on wired nets held during legalization."
global_route -start_incremental
detailed_placement -max_displacement {3200 640}
foreach inst $held { $inst setPlacementStatus PLACED }
global_route -end_incremental -allow_congestion
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
utl::info FLW 875 "Repairs at global route ($::env(GRT_SDC): $::env(GRT_REPAIRS)):\
  [expr {[llength [$block getInsts]] - $cells_before}] cells added."
write_db $::env(OUT)
