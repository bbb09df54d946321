# LOCKUP LATCHES
# Sourced by cts_post.tcl once the tree's mean is final (after LATE LEAVES), and by itself on a tree database.
# The 32 lockup latches take scan_in, so they are port registers, and port skew holds their active edge within
# 50 ps of the registers' mean rising arrival at every corner. They open on the falling edge, which reaches them
# later than the rising edge by 67 to 78 ps at SS on the builder's leaves, and by less at FF, so no leaf of the
# builder suits them at both corners. Each latch is hung on the net of the clk tree, within CTS_LATCH_REACH um of
# it, whose falling edge at its driver's output comes nearest the mean at the slow and the fast corner together
# (the least of the two deviations' larger), counting the wire to the latch at 0.5 ps per um.
# The tree's nets are read with clock wires estimated on M5, as the tree stage reads them.
proc attn_hang_latches {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $means]} { utl::error FLW 879 "LOCKUP LATCHES: clk has no mean arrival." }
  set corners [dict keys $means]
  # Candidate nets: every clk tree net driven by a tree buffer, with the falling edge at the driver's output.
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set inst_name [$inst getName]
    if {![string match clkbuf_* $inst_name] || [string match clkbuf_block_* $inst_name]} continue
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set pin [sta::find_pin "$inst_name/[[$driver getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] fall]
    if {![dict exists $found clk]} continue
    lassign [$inst getLocation] x y
    lappend candidates [list $net $x $y [dict get $found clk]]
  }
  if {![llength $candidates]} { utl::error FLW 879 "LOCKUP LATCHES: no clk tree net to hang a latch on." }
  set moved 0
  set worst 0.0
  foreach latch [$block getInsts] {
    if {![string match *u_lockup/u_latch [$latch getName]]} continue
    set clock_pin [$latch findITerm CLK]
    if {$clock_pin eq "NULL"} { utl::error FLW 879 "LOCKUP LATCHES: [$latch getName] has no CLK pin." }
    lassign [$latch getLocation] lx ly
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
      lassign $candidate net x y falls
      set distance [expr {(abs($x - $lx) + abs($y - $ly)) / double($dbu)}]
      if {$distance > $reach_um} continue
      set cost 0.0
      foreach corner $corners {
        if {![dict exists $falls $corner]} { set cost 1e9; break }
        set deviation [expr {([dict get $falls $corner] - [dict get $means $corner]) * 1e12 + 0.5 * $distance}]
        set cost [expr {max($cost, abs($deviation))}]
      }
      if {$cost < $best_cost} { set best $net; set best_cost $cost }
    }
    if {$best eq ""} { utl::error FLW 879 "LOCKUP LATCHES: no clk tree net within $reach_um um of [$latch getName]." }
    set old [$clock_pin getNet]
    if {$old ne $best} {
      $clock_pin disconnect
      $clock_pin connect $best
      incr moved
    }
    set worst [expr {max($worst, $best_cost)}]
    utl::info FLW 878 [format "Lockup latch %s on %s: %.1f ps from the mean by estimate at the worse corner." \
      [$latch getName] [$best getName] $best_cost]
  }
  estimate_parasitics -placement
  utl::info FLW 877 [format "Lockup latches moved: %d; the worst %.1f ps from the mean by estimate." $moved $worst]
}
