# The pin tables of doc/integration.rst (section Pins): each bus of each edge with its width, layers and span,
# read from a placed or routed database of the top.
# env: ODB
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edges [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        set edge West; set at [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      } elseif {[$box xMax] == [$die xMax]} {
        set edge East; set at [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      } elseif {[$box yMin] == [$die yMin]} {
        set edge South; set at [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      } elseif {[$box yMax] == [$die yMax]} {
        set edge North; set at [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      } else {
        error "pin [$bterm getName] is on no edge"
      }
      regsub {\[[0-9]+\]$} [$bterm getName] {} bus
      dict lappend edges $edge [list $bus $at $layer]
    }
  }
}
foreach edge {West East South North} {
  if {![dict exists $edges $edge]} { puts "$edge edge: no pins"; continue }
  set buses [dict create]
  foreach pin [dict get $edges $edge] {
    lassign $pin bus at layer
    dict lappend buses $bus [list $at $layer]
  }
  set rows {}
  dict for {bus pins} $buses {
    set ats [lsort -real [lmap p $pins { lindex $p 0 }]]
    set layers [lsort -unique [lmap p $pins { lindex $p 1 }]]
    lappend rows [list $bus [llength $pins] [join $layers {, }] [lindex $ats 0] [lindex $ats end]]
  }
  set rows [lsort -real -index 3 $rows]
  puts "$edge edge, [expr {$edge in {West East} ? "y" : "x"}] in um, [llength [dict get $edges $edge]] pins:"
  puts ""
  set rule "============================================ ====== ======== ===================="
  puts $rule
  puts [format "%-44s %-6s %-8s %s" Bus Width Layer Span]
  puts $rule
  foreach row $rows {
    lassign $row bus width layers low high
    if {$low == $high} { set span [format %.3f $low] } else { set span [format "%.3f to %.3f" $low $high] }
    puts [format "%-44s %-6s %-8s %s" $bus $width $layers $span]
  }
  puts $rule
  puts ""
}
