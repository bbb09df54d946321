source $::env(FLOW_DIR)/post_global_place.tcl

# SOUTH PORT BUFFERS
# Each south pin's net climbs the lower bank on M7 in the pin's column to its first cell in the spine, and the
# placer puts that cell where the wire length to its other nets is least: on the top of 3b20401 the AHB ports'
# buffers stood up to 90 um along the spine from their columns, in the strip under the prefix SRAMs, and the
# routes to them read up to 0.554 ns of slew at SS (input402/A on hsize[2]), which no repair mends, since the
# resizer does not buffer a port's own net. So each south port's first cell goes to its pin's column, on the
# spine's first row above the lower banks; the placement stage legalizes it there, and the net behind it is the
# resizer's. The inputs without a port buffer (scan_en and test_mode, which buffer_ports skips under case analysis)
# get one there too, of BUFx12; the clocks (hclk, tck) are the tree's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set row_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "attn_bank"} continue
  set box [$inst getBBox]
  if {[$box yMin] > [[$block getCoreArea] yMin] + 1000} continue
  set row_y [expr {max($row_y, [$box yMax])}]
}
if {!$row_y} { utl::error FLW 851 "SOUTH PORT BUFFERS: no lower bank." }
set bank_top $row_y
set row_y ""
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y >= $bank_top && ($row_y eq "" || $y < $row_y)} { set row_y $y }
}
if {$row_y eq ""} { utl::error FLW 851 "SOUTH PORT BUFFERS: no row above the lower banks." }
set clocks {hclk tck}
set moved 0
set added 0
foreach bterm [$block getBTerms] {
  set pin_x ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [$die yMin]} { set pin_x [expr {([$box xMin] + [$box xMax]) / 2}] }
    }
  }
  if {$pin_x eq "" || [$bterm getName] in $clocks} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  if {[llength $loads] > 1} {
    if {[$bterm getIoType] ne "INPUT"} { utl::error FLW 851 "SOUTH PORT BUFFERS: output [$bterm getName] drives [llength $loads] pins." }
    # Made in the database: the session's parasitics predate the scan stitch, and the resizer's insert_buffer
    # stops on them (EST-0104).
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] port_buffer_[$bterm getName]]
    set buffered [odb::dbNet_create $block port_buffer_[$bterm getName]_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $buffered
    incr added
  } else {
    set inst [[lindex $loads 0] getInst]
    if {[$inst isFixed] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      utl::error FLW 851 "SOUTH PORT BUFFERS: [$bterm getName]'s first cell [$inst getName] is no movable buffer."
    }
  }
  $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $row_y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 850 "South port buffers: $moved placed in their pins' columns at y [expr {$row_y / double($dbu)}] um, $added of them added."
global_connect
