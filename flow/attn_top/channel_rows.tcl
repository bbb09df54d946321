# LOWER CHANNEL
# The lower channel loses its rows, with their taps. The cells of the south pins' nets were legalized there, up
# to 170 um along the die's edge from their pins, where two routing cells of height carried their wires.
# Without rows below the spine they land in the spine above their pins, and their nets climb the bank on M7.
set block [ord::get_db_block]
set spine_y0 0
set channel_x0 0
set channel_x1 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "attn_bank"} continue
  set box [$inst getBBox]
  if {[$box yMin] > [[$block getCoreArea] yMin] + 1000} continue
  set spine_y0 [expr {max($spine_y0, [$box yMax])}]
  if {[$box xMin] <= [[$block getCoreArea] xMin] + 1000} { set channel_x0 [$box xMax] } else { set channel_x1 [$box xMin] }
}
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1 && [$box yMax] <= $spine_y0} {
    odb::dbRow_destroy $row
    incr rows
  }
}
set cells 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1 && [$box yMax] <= $spine_y0} {
    odb::dbInst_destroy $inst
    incr cells
  }
}
utl::info FLW 931 "$rows rows and $cells tap cells removed from the lower channel."
