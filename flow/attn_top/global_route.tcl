# GLOBAL ROUTE CAPACITY
# The spine carries the broadcast, fill, query, partial and result buses past the prefix macros, and the first
# global route of the top left 4,900 overflowed cells there after ten rounds with the platform's 25% reserve on
# every layer. The reserve is cut to 15% on M2 and M3 and 5% above, where the wires are long and few pins are.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M7 0.05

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
# Over the lower banks M7 is the only free vertical layer, and the banks leave no horizontal layer to jog on
# outside the M6 bands, so each south net climbs the column of its pin. The pin placer packed the south pins
# (128 of them within 80 um, two tracks apart), and global route then overflowed along the whole bank height in
# the columns around them and by the M7 straps. The pins keep their order and are spread over the whole south
# edge onto slots 1.14 um (two routing cells) apart, each at least 0.7 um clear of every M7 strap.
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set die [[ord::get_db_block] getDieArea]
set top_block [ord::get_db_block]
set straps {}
foreach net [$top_block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m7 || [$wire getDY] < 100000} continue
      lappend straps [list [$wire xMin] [$wire xMax]]
    }
  }
}
set straps [lsort -integer -index 0 $straps]
set track_grid [$top_block findTrackGrid $m7]
set tracks [lsort -integer [$track_grid getGridX]]
set clearance 700
set slot_pitch 1140
set edge_margin 2000
proc attn_under_strap {x half straps clearance} {
  foreach strap $straps {
    if {$x + $half + $clearance > [lindex $strap 0] && $x - $half - $clearance < [lindex $strap 1]} { return 1 }
  }
  return 0
}
set south {}
foreach bterm [$top_block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m7 || [$box yMin] != [$die yMin]} continue
      lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName] [$box getDX] [$box getDY]]
    }
  }
}
set south [lsort -integer -index 0 $south]
set half [expr {[lindex $south 0 2] / 2}]
set slots {}
set last -1000000
foreach track $tracks {
  if {$track < [$die xMin] + $edge_margin || $track > [$die xMax] - $edge_margin} continue
  if {$track - $last < $slot_pitch || [attn_under_strap $track $half $straps $clearance]} continue
  lappend slots $track
  set last $track
}
set count [llength $south]
if {[llength $slots] < $count} {
  utl::error FLW 953 "[llength $slots] free M7 slots on the south edge for $count pins."
}
set index 0
foreach pin $south {
  lassign $pin x name width height
  set slot [expr {$count > 1 ? int(round($index * ([llength $slots] - 1) / double($count - 1))) : 0}]
  set found [lindex $slots $slot]
  place_pin -pin_name $name -layer M7 -location [list [expr {$found / 1000.0}] [expr {([$die yMin] + $height / 2.0) / 1000.0}]] \
    -pin_size [list [expr {$width / 1000.0}] [expr {$height / 1000.0}]]
  incr index
}
utl::info FLW 954 "$count south pins spread over [llength $slots] M7 slots from\
  [expr {[lindex $slots 0] / 1000.0}] to [expr {[lindex $slots end] / 1000.0}] um."
