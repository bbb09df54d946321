source $::env(VARS)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB)
set ::clock_tree_built 0
read_sdc $::env(SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# TIMING
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -digits 1

# AREA AND CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create]
set flavours [dict create L 0 R 0 SL 0]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { continue }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  regexp {^([A-Z]+)} [$master getName] -> family
  dict incr counts $family
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
}
puts [format "cells %d, area %.0f um2" $cells $cell_area]
puts [format "Vt: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" {*}[lmap f {L R SL} {expr {100.0 * [dict get $flavours $f] / $cells}}]]
puts "families: [lsort -stride 2 -index 1 -integer -decreasing $counts]"
