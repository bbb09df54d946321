set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set columns [expr {int([$die dx] / $dbu / $pitch)}]
set rows [expr {int([$die dy] / $dbu / $pitch)}]
set first_x [expr {([$die dx] / double($dbu) - ($columns - 1) * $pitch) / 2}]
set first_y [expr {([$die dy] / double($dbu) - ($rows - 1) * $pitch) / 2}]

# BUMP POINTS
# signoff takes each bump as the points where its pad meets the M9 strap of its net: the pad's edges and centre
# along the strap.
set points [dict create VDD {} VSS {}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} { continue }
        set centre [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        if {abs($centre - $x) > $pad / 2} { continue }
        foreach along [list [expr {-$pad / 2 + 1}] 0 [expr {$pad / 2 - 1}]] {
          dict lappend points $net [format {["M9", %.3f, %.3f]} $centre [expr {$y + $along}]]
        }
      }
    }
  }
}

# POWER SOURCES
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
  puts $sources "sources.$net = \[\n  [join [dict get $points $net] ",\n  "]\n\]"
}
close $sources
if {![llength [dict get $points VDD]] || ![llength [dict get $points VSS]]} {
  utl::error FLW 941 "A supply has no bump on an M9 strap of its own net."
}
utl::info FLW 940 "Bump points: [llength [dict get $points VDD]] VDD, [llength [dict get $points VSS]] VSS in power_sources.toml"
