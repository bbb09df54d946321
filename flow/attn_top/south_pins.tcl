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
