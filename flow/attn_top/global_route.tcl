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
# Only the stage's first route takes the flow's -allow_congestion, and an incremental route that leaves overflow
# stops the stage (GRT-0232). The incremental routes take it too, and any overflow they leave is in their
# congestion reports.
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
# An incremental route that ends with congestion under -allow_congestion can leave the router without routes, and
# an estimate then stops the stage (EST-0005). Before an estimate from global routes, any unplaced instance is
# legalized and the changed nets are routed again, and the stage fails if the routes are still gone.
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

# NETS ROUTED FIRST, HELD THROUGH THE STAGE'S REPAIRS
# The broadcasts routed first (clock_route.tcl, property attn_routed_first) reach this stage with detailed wires,
# and global route takes each one's route from those wires. The resizer builds a net's buffer tree from its
# global route, and stops the stage (RSZ-0074) where that route misses one of the net's pins, as a wire-derived
# route does once a cell on the net is buffered, resized or moved. So for the length of the stage each such net is
# dont_touch. A cell whose every signal pin is on such a net or on a clock net (a repeater inside a broadcast) is
# dont_touch and FIRM as well, so that it keeps its wires exactly; any other cell on them stays free, since the
# resizer stops the stage (RSZ-3006) where it must put a buffer before a dont_touch cell's input, and a cell it
# moves only sends its held nets to be routed again. The stage's POST hook (global_route_post.tcl) releases them,
# and the later repairs (hold in shift, the ECO rounds) treat them as any other net. The clock nets are not held:
# the resizer does not repair them.
set ::attn_held_nets {}
set ::attn_held_insts {}
set held_names [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[odb::dbBoolProperty_find $net attn_routed_first] eq "NULL"} continue
  $net setDoNotTouch 1
  lappend ::attn_held_nets $net
  dict set held_names [$net getName] 1
}
set seen [dict create]
foreach net $::attn_held_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    set inside 1
    foreach pin [$inst getITerms] {
      set other [$pin getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND CLOCK}} continue
      if {![dict exists $held_names [$other getName]]} { set inside 0; break }
    }
    if {!$inside} continue
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
    lappend ::attn_held_insts $inst
  }
}
if {![llength $::attn_held_nets]} { utl::error FLW 862 "No net routed first reaches global route with its wires." }
utl::info FLW 862 "Held through global route's repairs: [llength $::attn_held_nets] nets routed first,\
  [llength $::attn_held_insts] cells with all their signal pins on them."
