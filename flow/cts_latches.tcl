# LOCKUP LATCHES
# Sourced by cts_post.tcl once the tree's mean is final (after LATE LEAVES), and by itself on a tree database.
# The 32 lockup latches take scan_in, so they are port registers, and port skew holds their active edge within
# 50 ps of the registers' mean rising arrival at every corner. They open on the falling edge, which reaches them
# later than the rising edge by 67 to 78 ps at SS on the builder's leaves, and by less at FF, so no leaf of the
# builder suits them at both corners. Each latch is hung on the net of the clk tree, within CTS_LATCH_REACH um of
# it (CTS_LATCH_FAR um where no nearer net suits it), whose falling edge at the latch comes nearest the mean at
# the slow and the fast corner together (the least of the two deviations' larger). The candidates are ranked by
# the edge at their driver's output, counting the wire to the latch at 0.5 ps per um, and the best of them are
# timed with the latch connected.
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
    # Only nets of the free tree, reached from the clk port through buffers alone: a branch behind a clock gate
    # stops whenever its enable is low.
    set up $net
    while {![llength [$up getBTerms]]} {
      set up_driver [$up getFirstOutput]
      if {$up_driver eq "NULL" || ![regexp {^BUF} [[[$up_driver getInst] getMaster] getName]]} { set up ""; break }
      set up [[[$up_driver getInst] findITerm A] getNet]
      if {$up eq "NULL"} { set up ""; break }
    }
    if {$up eq "" || [[lindex [$up getBTerms] 0] getName] ne "clk"} continue
    set pin [sta::find_pin "$inst_name/[[$driver getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] fall]
    if {![dict exists $found clk]} continue
    lassign [$inst getLocation] x y
    lappend candidates [list $net $x $y [dict get $found clk]]
  }
  if {![llength $candidates]} { utl::error FLW 879 "LOCKUP LATCHES: no clk tree net to hang a latch on." }
  # The estimate ranks the candidates; the latch's own falling edge, timed with the latch on the candidate,
  # decides. The best candidate within CTS_LATCH_REACH is timed first; a latch still more than CTS_LATCH_GOOD ps
  # from the mean is tried on the next CTS_LATCH_TRIES candidates, those within CTS_LATCH_REACH before those
  # within CTS_LATCH_FAR, and keeps the best of those timed.
  set good [expr {[info exists ::env(CTS_LATCH_GOOD)] ? $::env(CTS_LATCH_GOOD) : 25.0}]
  set tries [expr {[info exists ::env(CTS_LATCH_TRIES)] ? $::env(CTS_LATCH_TRIES) : 6}]
  set far [expr {[info exists ::env(CTS_LATCH_FAR)] ? $::env(CTS_LATCH_FAR) : 3 * $reach_um}]
  set moved 0
  set worst 0.0
  set timed 0
  set state [dict create]
  foreach latch [$block getInsts] {
    if {![string match *u_lockup/u_latch [$latch getName]]} continue
    set clock_pin [$latch findITerm CLK]
    if {$clock_pin eq "NULL"} { utl::error FLW 879 "LOCKUP LATCHES: [$latch getName] has no CLK pin." }
    set sta_pin [sta::find_pin "[$latch getName]/CLK"]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} { utl::error FLW 879 "LOCKUP LATCHES: [$latch getName]/CLK is not timed." }
    lassign [$latch getLocation] lx ly
    set near {}
    set farther {}
    foreach candidate $candidates {
      lassign $candidate net x y falls
      set distance [expr {(abs($x - $lx) + abs($y - $ly)) / double($dbu)}]
      if {$distance > $far} continue
      set cost 0.0
      foreach corner $corners {
        if {![dict exists $falls $corner]} { set cost 1e9; break }
        set deviation [expr {([dict get $falls $corner] - [dict get $means $corner]) * 1e12 + 0.5 * $distance}]
        set cost [expr {max($cost, abs($deviation))}]
      }
      if {$cost >= 1e9} continue
      if {$distance <= $reach_um} { lappend near [list $net $cost] } else { lappend farther [list $net $cost] }
    }
    set near [lsort -real -index 1 $near]
    set farther [lsort -real -index 1 $farther]
    if {![llength $near]} { utl::error FLW 879 "LOCKUP LATCHES: no clk tree net within $reach_um um of [$latch getName]." }
    set order [concat [list [lindex $near 0 0]] [lmap entry [concat [lrange $near 1 end] $farther] { lindex $entry 0 }]]
    dict set state [$latch getName] [dict create pin $clock_pin sta_pin $sta_pin old [$clock_pin getNet] \
      order $order best "" cost 1e9 tried 0]
  }
  # Rounds: in each, every latch not yet within CTS_LATCH_GOOD goes on its next candidate, and one estimate
  # times them all (a latch's pin changes its net's load by about 1 fF, so the latches hardly move one another).
  for {set round 0} {$round <= $tries} {incr round} {
    set active {}
    dict for {name entry} $state {
      if {[dict get $entry cost] <= $good || $round >= [llength [dict get $entry order]]} continue
      set net [lindex [dict get $entry order] $round]
      set clock_pin [dict get $entry pin]
      if {[$clock_pin getNet] ne $net} {
        $clock_pin disconnect
        $clock_pin connect $net
      }
      lappend active $name
    }
    if {![llength $active]} break
    estimate_parasitics -placement
    sta::find_timing_cmd 0
    incr timed
    foreach name $active {
      set entry [dict get $state $name]
      set found [::clock_arrival::at_vertex [lindex [[dict get $entry sta_pin] vertices] 0] fall]
      dict set state $name tried [expr {[dict get $entry tried] + 1}]
      if {![dict exists $found clk]} continue
      set cost 0.0
      foreach corner $corners {
        set cost [expr {max($cost, abs(([dict get $found clk $corner] - [dict get $means $corner]) * 1e12))}]
      }
      if {$cost < [dict get $entry cost]} {
        dict set state $name cost $cost
        dict set state $name best [lindex [dict get $entry order] $round]
      }
    }
  }
  dict for {name entry} $state {
    set best [dict get $entry best]
    if {$best eq ""} { utl::error FLW 879 "LOCKUP LATCHES: $name has no timed falling edge on any candidate." }
    set clock_pin [dict get $entry pin]
    if {[$clock_pin getNet] ne $best} {
      $clock_pin disconnect
      $clock_pin connect $best
    }
    if {[dict get $entry old] ne $best} { incr moved }
    set worst [expr {max($worst, [dict get $entry cost])}]
    utl::info FLW 878 [format "Lockup latch %s on %s: %.1f ps from the mean at the worse corner, timed (%d tried)." \
      $name [$best getName] [dict get $entry cost] [dict get $entry tried]]
  }
  estimate_parasitics -placement
  utl::info FLW 877 [format "Lockup latches moved: %d; the worst %.1f ps from the mean, timed with placement parasitics (%d timings)." $moved $worst $timed]
}
