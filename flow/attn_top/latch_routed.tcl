# LOCKUP LATCHES ON THE ROUTED CLOCK NETS
# Run by the flow after the clock nets are routed first (clock_route.tcl), on that database, in a session of its
# own. The tree stage hangs each lockup latch by placement parasitics with clock wires estimated on M5
# (cts_latches.tcl), and the routed top of 3b20401 read four latches on leaf nets 60 to 68 ps after the mean at
# SS (port skew allows 50) and five at the far end of 76 to 115 um level-4 wires at 64.5 to 80.7 ps of clock-pin
# slew (60 allowed at TT). Here the routed clock nets are extracted and timed at the three corners, and a latch
# whose falling edge lies more than LATCH_GOOD_PS from the clk registers' mean at any corner, or whose clock-pin
# slew at SS is over LATCH_SLEW_PS, goes to the attach point that comes nearest the mean: a sink
# pin of a free clk tree net (a tree buffer's input or a register's clock pin) within CTS_LATCH_REACH um whose own
# slew is under LATCH_SLEW_PS, at the sink's routed falling edge plus LATCH_PS_PER_UM (ps) for each um from it,
# the wire delay that the routed top of 3b20401 gave between a net's sink and a latch at every corner. The nets
# that lose or gain a latch lose their wires and are routed again alone, and every latch is timed once more; a
# moved latch still outside LATCH_GOOD_PS or over LATCH_SLEW_PS is warned of (sign-off's port skew allows 50 ps).
# env: VARS, ODB (in), OUT (out), NUM_CORES, ATTN_SDC, CTS_LATCH_REACH, LATCH_GOOD_PS, LATCH_SLEW_PS,
#      LATCH_PS_PER_UM
source $::env(VARS)
set_thread_count $::env(NUM_CORES)
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(ODB)
set ::clock_tree_built 1
set here [pwd]
cd $::env(ATTN_ROOT)
read_sdc $::env(ATTN_SDC)
cd $here
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(CTS_LATCH_REACH) * $dbu}]
set good $::env(LATCH_GOOD_PS)
set slew_limit $::env(LATCH_SLEW_PS)
set per_um $::env(LATCH_PS_PER_UM)

# PARASITICS
# The routed nets are extracted with the platform's rules, as the flow's final report extracts them; a net with no
# wires yet (the signal nets) has none, which leaves the clock arrivals as they are.
define_process_corner -ext_model_index 0 X
set spef_count 0
proc attn_extract {} {
  global spef_count corners
  incr spef_count
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(OUT)]_latch_$spef_count.spef
  write_spef $spef
  foreach corner $corners { read_spef -corner $corner $spef }
  sta::find_timing_cmd 0
}

# A latch's deviation from the clk registers' mean at each corner, in ps, and its clock pin's slew at the slowest
# corner, which bounds the typical corner's that sign-off holds to 60 ps.
proc attn_latch_state {name} {
  global corners
  set pin [sta::find_pin $name/CLK]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] fall]
  if {![dict exists $found clk]} { utl::error FLW 860 "Latch $name has no falling clk edge." }
  set deviation {}
  foreach corner $corners {
    lappend deviation [expr {([dict get $found clk $corner] - [dict get $::attn_means $corner]) * 1e12}]
  }
  set slew [get_property $pin slew_max]
  return [list $deviation $slew]
}

proc attn_measure {} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $means]} { utl::error FLW 860 "clk has no mean arrival." }
  set ::attn_means $means
}

attn_extract
attn_measure
set latches {}
foreach inst [$block getInsts] {
  if {[string match *u_lockup/u_latch [$inst getName]]} { lappend latches $inst }
}
if {![llength $latches]} { utl::error FLW 860 "No lockup latch." }

# The free clk tree: nets driven by a tree buffer and reached from the clk port through buffers alone.
proc attn_free_tree_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set up $net
    set ok 1
    while {![llength [$up getBTerms]]} {
      set driver [$up getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { set ok 0; break }
      set up [[[$driver getInst] findITerm A] getNet]
      if {$up eq "NULL"} { set ok 0; break }
    }
    if {!$ok || [[lindex [$up getBTerms] 0] getName] ne "clk"} continue
    if {[$net getFirstOutput] eq "NULL"} continue
    lappend found $net
  }
  return $found
}

set bad {}
set worst_before 0.0
foreach latch $latches {
  lassign [attn_latch_state [$latch getName]] deviation slew
  set off [tcl::mathfunc::max {*}[lmap d $deviation { expr {abs($d)} }]]
  set worst_before [expr {max($worst_before, $off)}]
  utl::info FLW 859 [format "Latch %s on %s: %s ps from the mean (SS TT FF), slew %.1f ps at SS." [$latch getName] \
    [[[$latch findITerm CLK] getNet] getName] [join [lmap d $deviation { format %+.1f $d }] " "] $slew]
  if {$off > $good || $slew > $slew_limit} { lappend bad $latch }
}
utl::info FLW 858 [format "Lockup latches on the routed clock nets: %d of %d outside %.0f ps or over %.0f ps of slew, the worst %.1f ps." \
  [llength $bad] [llength $latches] $good $slew_limit $worst_before]

# ATTACH POINTS
set points {}
foreach net [attn_free_tree_nets] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *u_lockup/u_latch [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} continue
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] fall]
    if {![dict exists $found clk]} continue
    set falls {}
    foreach corner $corners { lappend falls [expr {([dict get $found clk $corner] - [dict get $::attn_means $corner]) * 1e12}] }
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit - 10} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} continue
    lappend points [list $net $x $y $falls]
  }
}

# CHOICE
set changed [dict create]
set moves {}
foreach latch $bad {
  lassign [[$latch findITerm CLK] getAvgXY] ok lx ly
  set best ""
  set best_cost 1e9
  foreach point $points {
    lassign $point net x y falls
    set distance [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$distance > $reach} continue
    set um [expr {$distance / double($dbu)}]
    set cost [tcl::mathfunc::max {*}[lmap f $falls { expr {abs($f + $per_um * $um)} }]]
    if {$cost < $best_cost} { set best_cost $cost; set best $net }
  }
  if {$best eq ""} { utl::error FLW 857 "No attach point within reach of [$latch getName]." }
  set clock_pin [$latch findITerm CLK]
  set old [$clock_pin getNet]
  if {$old eq $best} continue
  dict set changed [$old getName] $old
  dict set changed [$best getName] $best
  $clock_pin disconnect
  $clock_pin connect $best
  lappend moves [$latch getName]
  utl::info FLW 856 [format "Latch %s moved from %s to %s, %.1f ps from the mean by the estimate." [$latch getName] \
    [$old getName] [$best getName] $best_cost]
}

# ROUTE AGAIN
# The changed nets lose their wires and guides and are routed alone; every other net keeps its wires, which the
# global router counts as taken.
if {[dict size $changed]} {
  source $::env(FLOW_DIR)/attn_top/route_layers.tcl
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    grt::add_net_to_route $net
  }
  global_route -congestion_iterations 30 -verbose -allow_congestion
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -droute_end_iter 30 -verbose 1 -output_drc [file rootname $::env(OUT)]_latch_drc.rpt
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL" || ![llength [$net getGuides]]} {
      utl::error FLW 855 "Clock net [$net getName] has no wires or no guides after the latches' reroute."
    }
  }
  attn_extract
  attn_measure
}

# RESULT
set markers [expr {[dict size $changed] ? [detailed_route_num_drvs] : 0}]
set worst 0.0
set failed {}
foreach latch $latches {
  lassign [attn_latch_state [$latch getName]] deviation slew
  set off [tcl::mathfunc::max {*}[lmap d $deviation { expr {abs($d)} }]]
  set worst [expr {max($worst, $off)}]
  if {[lsearch -exact $moves [$latch getName]] >= 0} {
    utl::info FLW 854 [format "Moved latch %s: %s ps (SS TT FF), slew %.1f ps at SS." [$latch getName] \
      [join [lmap d $deviation { format %+.1f $d }] " "] $slew]
    if {$off > $good || $slew > $slew_limit} { lappend failed [$latch getName] }
  }
}
utl::info FLW 853 [format "Lockup latches: %d moved, the worst %.1f ps from the mean after (%.1f before), %d markers." \
  [llength $moves] $worst $worst_before $markers]
if {[llength $failed]} { utl::warn FLW 852 "Moved latches still outside $good ps or over $slew_limit ps: $failed" }
write_db $::env(OUT)
