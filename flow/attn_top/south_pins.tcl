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
# Above the lower banks, the spine holds the four prefix SRAMs (x 81 to 262 um) over most of its height, with a
# strip of 7 um of rows between them and the banks. A south pin whose column ends under an SRAM has its first cell
# in that strip, the most crowded place of the top, and the routed top of 3b20401 read up to 0.554 ns of slew at
# SS on the AHB ports there (input402/A on hsize[2]). So the slots are of two kinds: open, whose column reaches
# the spine's rows beside the SRAMs or in the channels between them (at least 2 um clear of each SRAM), and
# covered. The AHB, TAP and test pins that reach a cell take the open slots; the scan pins (each a lockup latch's
# or a chain's last flop's, timed at the shift period) and the unread inputs take the slots left over. Each group
# keeps its order and is spread evenly over its slots.
set open_margin 2000
set covers {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set box [$inst getBBox]
  lappend covers [list [expr {[$box xMin] - $open_margin}] [expr {[$box xMax] + $open_margin}]]
}
if {![llength $covers]} { utl::error FLW 953 "No prefix SRAM placed before the south pins." }
set open_slots {}
foreach slot $slots {
  set covered 0
  foreach cover $covers {
    if {$slot + $half > [lindex $cover 0] && $slot - $half < [lindex $cover 1]} { set covered 1 }
  }
  if {!$covered} { lappend open_slots $slot }
}
set open_pins {}
set other_pins {}
foreach pin $south {
  set net [[$top_block findBTerm [lindex $pin 1]] getNet]
  set used [expr {$net ne "NULL" && [llength [$net getITerms]]}]
  if {$used && ![string match scan_* [lindex $pin 1]]} { lappend open_pins $pin } else { lappend other_pins $pin }
}
set count [llength $south]
proc attn_spread {pins group_slots kind die} {
  set n [llength $pins]
  if {[llength $group_slots] < $n} {
    utl::error FLW 953 "[llength $group_slots] $kind M7 slots on the south edge for $n pins."
  }
  set taken {}
  set index 0
  foreach pin $pins {
    lassign $pin x name width height
    set slot [expr {$n > 1 ? int(round($index * ([llength $group_slots] - 1) / double($n - 1))) : 0}]
    set found [lindex $group_slots $slot]
    lappend taken $found
    place_pin -pin_name $name -layer M7 -location [list [expr {$found / 1000.0}] [expr {([$die yMin] + $height / 2.0) / 1000.0}]] \
      -pin_size [list [expr {$width / 1000.0}] [expr {$height / 1000.0}]]
    incr index
  }
  utl::info FLW 955 "$n south pins on [llength $group_slots] $kind slots."
  return $taken
}
set taken [attn_spread $open_pins $open_slots open $die]
set left_slots {}
foreach slot $slots { if {[lsearch -exact -integer $taken $slot] < 0} { lappend left_slots $slot } }
attn_spread $other_pins $left_slots remaining $die
utl::info FLW 954 "$count south pins spread over [llength $slots] M7 slots from\
  [expr {[lindex $slots 0] / 1000.0}] to [expr {[lindex $slots end] / 1000.0}] um."
