proc clock_root {iterm} {
  set seen 0
  while {$seen < 32} {
    incr seen
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} {
      set iterm [[$driver getInst] findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      set iterm [[$driver getInst] findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]

# SCAN FLOPS
# ASAP7's scan_replace fails, so each flop on clk or hclk is rebuilt here as the SDFH or SDFL of the same drive
# and Vt. SI stays open until the chains are stitched after global placement. The TAP's flops on tck keep theirs.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $name -> edge drive flavor]} {
    if {[string match DFF* $name] && ![string match DFFASR* $name]} {
      utl::error FLW 901 "[$inst getName] is a $name, which has no scan twin"
    }
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {clk hclk}} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavor}]
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_en
  $scan_inst setOrient $orient
  $scan_inst setLocation $x $y
  if {$status ne "NONE"} { $scan_inst setPlacementStatus $status }
  incr swapped
}
utl::info FLW 902 "Scan swap: $swapped flops now SDFH/SDFL, $kept kept off the chains."

# CLOCK GATE TEST ENABLES
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set se [$inst findITerm SE]
  if {[$se getNet] ne $test_mode} {
    utl::warn FLW 903 "[$inst getName] SE was not on test_mode; connected now."
    $se disconnect
    $se connect $test_mode
  }
}
