# LOCKUP LATCHES ON THE ROUTED CLOCK NETS
# Run by the flow after the clock nets are routed first (clock_route.tcl), on that database. The tree stage hangs
# each lockup latch by placement parasitics with clock wires estimated on M5 (cts_latches.tcl), and the routed top
# of 3b20401 read four latches on leaf nets 60 to 68 ps after the mean at SS (port skew allows 50) and five at the
# far end of 76 to 115 um level-4 wires at 64.5 to 80.7 ps of clock-pin slew (60 allowed at TT). Here the routed
# clock nets are extracted and timed at SS, TT and FF, in three sessions, since an extraction reorders the wires
# and drops the router's patches, and the detailed router then breaks on them (DRT-0206):
# * LATCH_MODE = choose: extract, time every latch, and write the moves (LATCH_MOVES) for the latches whose clock
#   pin's slew at SS is over LATCH_SLEW_PS (off their net, and no further from the mean), or whose falling edge
#   lies more than LATCH_GOOD_PS from the clk registers' mean at some corner and can come at least 5 ps nearer
#   (at most two moved latches to a net): each to the attach point that comes nearest
#   the mean, a sink pin of a free clk tree net (a tree buffer's input or a register's clock pin) within
#   CTS_LATCH_REACH um whose own slew at SS is within LATCH_SLEW_PS, at the sink's routed falling edge
#   plus LATCH_PS_PER_UM for each um from it.
# * LATCH_MODE = apply: on the database as the clock route left it, move those latches, route the nets that lose
#   or gain one again alone (the other nets keep their wires), and write OUT.
# * LATCH_MODE = report: extract OUT and time every latch again; nothing is written.
# env: VARS, ODB, OUT, NUM_CORES, ATTN_SDC, CTS_LATCH_REACH, LATCH_GOOD_PS, LATCH_SLEW_PS, LATCH_PS_PER_UM,
#      LATCH_MODE, LATCH_MOVES
source $::env(VARS)
set_thread_count $::env(NUM_CORES)
set mode $::env(LATCH_MODE)
if {$mode ni {choose apply report}} { utl::error FLW 860 "LATCH_MODE '$mode' is not choose, apply or report." }
set corners {slow typical fast}
set block ""

proc attn_latches {} {
  set latches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_lockup/u_latch [$inst getName]]} { lappend latches $inst }
  }
  if {![llength $latches]} { utl::error FLW 860 "No lockup latch." }
  return $latches
}

if {$mode eq "apply"} {
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set file [open $::env(LATCH_MOVES)]
  set lines [split [string trim [read $file]] \n]
  close $file
  set changed [dict create]
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    lassign $line name net_name
    set latch [$block findInst $name]
    set net [$block findNet $net_name]
    if {$latch eq "NULL" || $net eq "NULL"} { utl::error FLW 857 "LATCH MOVES: no latch $name or net $net_name." }
    set clock_pin [$latch findITerm CLK]
    set old [$clock_pin getNet]
    dict set changed [$old getName] $old
    dict set changed [$net getName] $net
    $clock_pin disconnect
    $clock_pin connect $net
    utl::info FLW 856 "Latch $name moved from [$old getName] to $net_name."
  }
  if {[dict size $changed]} {
    source $::env(FLOW_DIR)/attn_top/route_layers.tcl
    dict for {name net} $changed {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
      grt::add_net_to_route $net
    }
    global_route -congestion_iterations 30 -verbose -allow_congestion
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    # The clock nets' wires only carry their routes into global route and are removed before the full detailed
    # route (detail_route_pre.tcl), so the router's first rounds serve; each round covers the whole die (about
    # five minutes at four threads).
    detailed_route -droute_end_iter 3 -verbose 1 -output_drc [file rootname $::env(OUT)]_latch_drc.rpt
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      if {[$net getWire] eq "NULL" || ![llength [$net getGuides]]} {
        utl::error FLW 855 "Clock net [$net getName] has no wires or no guides after the latches' reroute."
      }
    }
    utl::info FLW 853 "Lockup latches: [llength $lines] moved, [dict size $changed] clock nets routed again,\
      [detailed_route_num_drvs] markers left for the full route."
  } else {
    utl::info FLW 853 "Lockup latches: none moved."
  }
  write_db $::env(OUT)
} else {

# TIMING (choose, report)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db [expr {$mode eq "report" ? $::env(OUT) : $::env(ODB)}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set here [pwd]
cd $::env(ATTN_ROOT)
read_sdc $::env(ATTN_SDC)
cd $here
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
# The routed nets are extracted with the platform's rules, as the flow's final report extracts them; a net with no
# wires yet (the signal nets) has none. No other net's wires lie beside the clock nets yet, so the arrivals come
# out earlier than on the routed top, for the latches and the registers alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(OUT)]_latch_$mode.spef
write_spef $spef
foreach corner $corners { read_spef -corner $corner $spef }
lassign [::clock_arrival::measure clk] name pins means
if {![dict size $means]} { utl::error FLW 860 "clk has no mean arrival." }
set good $::env(LATCH_GOOD_PS)
set slew_limit $::env(LATCH_SLEW_PS)
set per_um $::env(LATCH_PS_PER_UM)
set reach [expr {$::env(CTS_LATCH_REACH) * $dbu}]

# Deviations (ps) from the mean at each corner of the falling edge at a pin.
proc attn_falls {pin} {
  global corners means
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] fall]
  if {![dict exists $found clk]} { return "" }
  set deviation {}
  foreach corner $corners { lappend deviation [expr {([dict get $found clk $corner] - [dict get $means $corner]) * 1e12}] }
  return $deviation
}

set latches [attn_latches]
set state [dict create]
set worst 0.0
set worst_slew 0.0
foreach latch $latches {
  set pin [sta::find_pin "[$latch getName]/CLK"]
  set deviation [attn_falls $pin]
  if {$deviation eq ""} { utl::error FLW 860 "Latch [$latch getName] has no falling clk edge." }
  set slew [get_property $pin slew_max]
  set off [tcl::mathfunc::max {*}[lmap d $deviation { expr {abs($d)} }]]
  set worst [expr {max($worst, $off)}]
  set worst_slew [expr {max($worst_slew, $slew)}]
  dict set state [$latch getName] [list $off $slew]
  utl::info FLW 859 [format "Latch %s on %s: %s ps from the mean (SS TT FF), slew %.1f ps at SS." [$latch getName] \
    [[[$latch findITerm CLK] getNet] getName] [join [lmap d $deviation { format %+.1f $d }] " "] $slew]
}
utl::info FLW 858 [format "Lockup latches on the routed clock nets (%s): the worst %.1f ps from the mean, clock-pin slew up to %.1f ps at SS." \
  $mode $worst $worst_slew]
if {$mode eq "choose"} {

# ATTACH POINTS
proc attn_free_tree_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set up $net
    set ok 1
    while {![llength [$up getBTerms]]} {
      set driver [$up getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { set ok 0; break }
      set up [[[$driver getInst] findITerm A] getNet]
      if {$up eq "NULL"} { set ok 0; break }
    }
    if {!$ok || [[lindex [$up getBTerms] 0] getName] ne "clk"} continue
    lappend found $net
  }
  return $found
}
set points {}
foreach net [attn_free_tree_nets] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *u_lockup/u_latch [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} continue
    set falls [attn_falls $pin]
    if {$falls eq "" || [get_property $pin slew_max] > $slew_limit} continue
    lassign [$iterm getAvgXY] ok x y
    if {$ok} { lappend points [list $net $x $y $falls] }
  }
}
utl::info FLW 849 "Attach points for the lockup latches: [llength $points] on [llength [attn_free_tree_nets]] free clk tree nets."

# CHOICE
set moves {}
set load [dict create]
foreach latch $latches {
  lassign [dict get $state [$latch getName]] off slew
  if {$slew <= $slew_limit && $off <= $good} continue
  lassign [[$latch findITerm CLK] getAvgXY] ok lx ly
  set old [[$latch findITerm CLK] getNet]
  set best ""
  set best_cost 1e9
  foreach point $points {
    lassign $point net x y falls
    set distance [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$distance > $reach} continue
    # A latch over the slew limit leaves its net, whose load makes the slew.
    if {$slew > $slew_limit && $net eq $old} continue
    # A net takes at most two moved latches, so that a group is not moved onto one net together.
    if {[dict exists $load [$net getName]] && [dict get $load [$net getName]] >= 2} continue
    set um [expr {$distance / double($dbu)}]
    set cost [tcl::mathfunc::max {*}[lmap f $falls { expr {abs($f + $per_um * $um)} }]]
    if {$cost < $best_cost} { set best_cost $cost; set best $net }
  }
  # A move over the slew limit may not take the latch further from the mean; one for its edge must gain 5 ps.
  if {$best eq "" || $best eq $old || $best_cost > ($slew > $slew_limit ? max($off, $good) : $off - 5)} continue
  dict incr load [$best getName]
  lappend moves [list [$latch getName] [$best getName]]
  utl::info FLW 856 [format "Latch %s to go from %s to %s: %.1f ps from the mean by the estimate, %.1f ps now, slew %.1f ps." \
    [$latch getName] [$old getName] [$best getName] $best_cost $off $slew]
}
set file [open $::env(LATCH_MOVES) w]
foreach move $moves { puts $file $move }
close $file
utl::info FLW 854 "Lockup latches to move: [llength $moves] of [llength $latches]."
}
}
