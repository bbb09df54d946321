# ROUTING LAYERS AND CAPACITY
source $::env(FLOW_DIR)/attn_top/route_layers.tcl

# REPAIR REACH
# Repair after global route puts repeaters on the long nets over the banks, up to 170 um from the nearest row, and
# the stage calls detailed_placement with no reach of its own (DPL-0036 at 500 sites). Its calls get the reach
# that placement uses.
if {[info commands ::attn_detailed_placement] eq ""} {
  rename ::detailed_placement ::attn_detailed_placement
  proc ::detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} { lappend args -max_displacement {3200 640} }
    ::attn_detailed_placement {*}$args
  }
}

# INCREMENTAL ROUTE
# The route after repair stopped the stage at GRT-0232 in an earlier run, since only the first route takes the
# flow's -allow_congestion. It takes it too, and any overflow it leaves is in its congestion report.
if {[info commands ::attn_global_route] eq ""} {
  rename ::global_route ::attn_global_route
  proc ::global_route {args} {
    if {[lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0} {
      lappend args -allow_congestion
    }
    ::attn_global_route {*}$args
  }
}

# BANK ABSTRACT
# A bank view whose blockages stop short of the bank's edge leaves a strip open to the top's wires, which then
# short to the bank's own wires along its far edge.
set bank_master [[ord::get_db] findMaster attn_bank]
foreach obstruction [$bank_master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  if {[regexp {^M[1-5]$} $layer] && [$obstruction yMax] < [$bank_master getHeight]} {
    utl::error FLW 952 "The bank's $layer blockage ends at [expr {[$obstruction yMax] / 1000.0}] um,\
      short of its [expr {[$bank_master getHeight] / 1000.0}] um height."
  }
}

# SOUTH PINS
# The pins were spread before global placement; this repeats it, and fails if a slot is missing.
source $::env(FLOW_DIR)/attn_top/south_pins.tcl

# PARASITICS AFTER INCREMENTAL ROUTES
# In one run the stage stopped at its last estimate with EST-0005 (no global routes) after incremental routes
# that ended with some congestion under -allow_congestion. Before an estimate from global routes, any unplaced
# instance is legalized and the changed nets are routed again, and the stage fails if the routes are still gone.
if {[info commands ::attn_estimate_parasitics] eq ""} {
  rename ::estimate_parasitics ::attn_estimate_parasitics
  proc ::estimate_parasitics {args} {
    if {[lsearch -exact $args -global_routing] >= 0 && ![grt::have_routes]} {
      set unplaced 0
      foreach inst [[ord::get_db_block] getInsts] { if {![$inst isPlaced]} { incr unplaced } }
      utl::warn FLW 957 "No global routes before estimate_parasitics, with $unplaced instances unplaced; routing the changed nets again."
      ::attn_global_route -start_incremental
      detailed_placement
      ::attn_global_route -end_incremental -allow_congestion
      if {![grt::have_routes]} { utl::error FLW 958 "Still no global routes after an incremental route." }
    }
    ::attn_estimate_parasitics {*}$args
  }
}
