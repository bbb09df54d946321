# DEAD-END ROWS
# A row that ends at a macro's halo is fed by its rails from one side only. Its cells beyond half the strap pitch
# from the last M5 strap hung on a dead-end rail: a BUFx24 clock buffer 4.7 um past the one strap of the channel
# between two accumulator register files read 12 mV of drop, twice the rest of the bank. Placement keeps out of
# those row ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {int(2.7 * $dbu)}]
set m5 [[ord::get_db_tech] findLayer M5]
set straps {}
foreach wire [[lindex [[$block findNet VDD] getSWires] 0] getWires] {
  if {[$wire isVia] || [$wire getTechLayer] ne $m5} continue
  lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
}
foreach swire [lrange [[$block findNet VDD] getSWires] 1 end] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [$wire getTechLayer] ne $m5} continue
    lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
  }
}
# Endcaps and taps already stand in the rows, and a blockage must not cover them.
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && ![$inst isFixed]} continue
  set box [$inst getBBox]
  dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}
set count 0
set area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set crossing {}
  foreach strap $straps {
    lassign $strap x y0 y1
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y0 < [$box yMax] && $y1 > [$box yMin]} { lappend crossing $x }
  }
  if {![llength $crossing]} {
    set ends [list [list [$box xMin] [$box xMax]]]
  } else {
    set crossing [lsort -integer $crossing]
    set ends [list [list [$box xMin] [expr {[lindex $crossing 0] - $reach}]] [list [expr {[lindex $crossing end] + $reach}] [$box xMax]]]
  }
  set cells [lsort -integer -index 0 [expr {[dict exists $fixed [$box yMin]] ? [dict get $fixed [$box yMin]] : {}}]]
  foreach end $ends {
    lassign $end x0 x1
    set pieces {}
    foreach cell $cells {
      lassign $cell c0 c1
      if {$c1 <= $x0 || $c0 >= $x1} continue
      if {$c0 > $x0} { lappend pieces [list $x0 $c0] }
      set x0 [expr {max($x0, $c1)}]
    }
    lappend pieces [list $x0 $x1]
    foreach piece $pieces {
      lassign $piece p0 p1
      if {$p1 - $p0 <= 0} continue
      odb::dbBlockage_create $block $p0 [$box yMin] $p1 [$box yMax]
      incr count
      set area [expr {$area + ($p1 - $p0) * double([$box yMax] - [$box yMin]) / $dbu / $dbu}]
    }
  }
}
utl::info FLW 970 [format "%d placement blockages at dead-end row ends, %.1f um2." $count $area]
