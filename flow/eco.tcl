source $::env(VARS)

# SESSION
# With ECO_SDC, the session times the slow and the fast corner, as sign-off does, for the repair edits below, on
# ECO_SPEF (the routed database's extraction) or, with ECO_SPEF unset or empty, on an extraction made here with the
# platform's rules, as the flow's final report makes it; without ECO_SDC it reads the slow corner only. ECO_PREFIX
# names the new cells and nets (default eco), so that a later round's names stay apart.
set timed [expr {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""}]
# A round with 'reroute guided' keeps the block's wires, and an extraction here would spoil them: it reorders
# every wire and drops the router's patches, and the detailed router then read two million markers in the kept
# wiring of the top and crashed (checkConnectivity). Such a round has no repair, so it is not timed.
set file [open $::env(ECO_FIXES)]
if {[regexp -line {^\s*reroute\s+guided\s*$} [read $file]]} {
  set timed 0
  utl::info FLW 895 "ECO: a round with 'reroute guided' is not timed, so that its kept wires are not extracted."
}
close $file
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco"}]
if {$timed} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
  foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
} else {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(ODB)
if {$timed} {
  # The parasitics come first and the tree counts as built, so that the SDC's port budgets count from the
  # registers' mean arrival on the extracted clock tree, as in sign-off.
  if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    set spef $::env(ECO_SPEF)
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $::env(OUT_ODB)]_input.spef
    write_spef $spef
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set ::clock_tree_built 1
  set here [pwd]
  cd $::env(ATTN_ROOT)
  read_sdc $::env(ECO_SDC)
  cd $here
  set_propagated_clock [all_clocks]
  utl::info FLW 990 [format "ECO: before the edits, setup %.1f ps, hold %.1f ps." \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
# A level's own routing layers and capacities (the top's: flow/attn_top/route_layers.tcl).
if {[info exists ::env(ECO_ROUTE_TCL)]} { source $::env(ECO_ROUTE_TCL) }
set block [ord::get_db_block]
set cores $::env(NUM_CORES)
set_thread_count $cores
set_dont_use $::env(DONT_USE_CELLS)

# FIX LIST
# Each line is one edit, found in a sign-off report of the routed block:
#   hold PIN COUNT       COUNT BUFx2 in front of a load pin, about 12 ps each at the fast corner
#   split CELL PIN... [at X Y]  one buffer of that cell in front of those loads of a net, to cut its load,
#                        placed at X Y in um if given
#   move INSTANCE X Y    an instance moved to X Y in um, then legalized
#   fanout LIMIT CELL    every signal net with more loads than LIMIT: its farther half of loads behind one
#                        buffer of that cell, placed at their centre
#   tap NET CELL PIN...  those clock pins taken off their clock net and hung on one buffer of that cell, fed from
#                        the clock net NET and placed at the pins' centre (to move their clock arrival)
#   size INSTANCE CELL   an instance swapped to another cell of the same footprint family
#   feed PIN NET         an input pin on a clock net taken off its net and connected to the clock net NET of
#                        the same tree: a clock buffer's, to move the whole branch below it to an earlier or later
#                        arrival, or a register's or latch's clock pin, to move that one sink
#   pad SITES            the cells that the round adds, resizes or moves are legalized with SITES sites of
#                        padding on each side, so that none abuts another cell (a setting of the round, listed anywhere)
#   slew LIMIT           a slew limit (ps) on every pin of the design for the repairs listed after it: pins that
#                        have no Liberty limit of their own, the banks' inputs, are then repaired as well (the
#                        banks' views carry none, and broadcast nets reached them with up to 1.3 ns at SS)
#   freeze X0 Y0 X1 Y1   the cells standing in that box (um) and their nets are left alone by the repairs that
#                        follow (dont_touch, released after the round's edits), so that the round changes nothing
#                        there; with 'keepout' on the same box, a routed region stays as the earlier round had it
#   keepout X0 Y0 X1 Y1  none of the cells that the round adds, resizes or moves is legalized inside that box (um):
#                        a hard placement blockage for the round's legalization, removed before routing (a setting
#                        of the round, listed anywhere); the held cells inside it stay where they are
#   guide NET LAYER VIA_LAYER X0 Y0 X1 Y1 [pin]  one box (um, on the global-route grid) of the net's route: the
#                        boxes listed for a net replace its global route (layer and via layer as the router writes
#                        them: the same layer for a run of wire, the next layer for a via; 'pin' marks a box that
#                        holds one of its pins), to set a long net's layer where the global router chose another
#   reroute guided       only the guided nets are routed again, the rest of the block keeps its wires (a setting
#                        of a round that adds, moves and resizes no cell, so that no pin access changes)
#   repair design [MARGIN]  repair_design on the extracted parasitics (slew, capacitance and fanout),
#                        with that margin in percent if given
#   repair setup MARGIN  repair_timing -setup with that margin (ps), on the extracted parasitics
#   repair hold MARGIN   repair_timing -hold with that margin (ps), setup held at zero margin
#                        (the repair edits need ECO_SPEF and ECO_SDC; every cell that they add or resize is
#                        legalized with the other edits)
# The repairs come first in a list. A named edit (hold, split, tap, size, move, fanout) leaves its new and changed
# nets without parasitics, and a repair after it would time them with no wire: a split on the 200 um clock net to
# bank 3 made that bank's clock read about 100 ps early, and hold repair put 1,509 buffers behind it. The next
# round's repairs see the named edits on a fresh extraction.
set file [open $::env(ECO_FIXES)]
set lines [split [read $file] \n]
close $file
remove_fillers
global_route -start_incremental
set added {}
set pad_sites 0
set keepouts {}
set frozen_insts {}
set frozen_nets {}
set index 0
set named {}
set guides {}
set reroute_guided 0
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "pad"} {
    set pad_sites [lindex $fields 1]
    continue
  }
  if {[lindex $fields 0] eq "slew"} {
    if {!$timed} { utl::error FLW 975 "ECO: '$line' needs ECO_SDC." }
    if {$named ne ""} { utl::error FLW 993 "ECO: '$line' comes after the named edit '$named'; list it before the repairs." }
    set_max_transition [lindex $fields 1] [current_design]
    utl::info FLW 974 "ECO: slew limit [lindex $fields 1] ps on every pin of the design for the repairs that follow."
    continue
  }
  if {[lindex $fields 0] eq "freeze"} {
    if {[llength $fields] != 5} { utl::error FLW 978 "ECO: '$line' needs four coordinates." }
    lassign [lrange $fields 1 4] x0 y0 x1 y1
    set dbu [$block getDbUnitsPerMicron]
    set count_insts 0
    set nets [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
      set b [$inst getBBox]
      if {[$b xMax] <= $x0 * $dbu || [$b xMin] >= $x1 * $dbu || [$b yMax] <= $y0 * $dbu || [$b yMin] >= $y1 * $dbu} continue
      $inst setDoNotTouch 1
      lappend frozen_insts $inst
      incr count_insts
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
      }
    }
    dict for {name net} $nets { $net setDoNotTouch 1; lappend frozen_nets $net }
    utl::info FLW 973 "ECO: freeze [lrange $fields 1 4]: $count_insts cells and [dict size $nets] nets left alone."
    continue
  }
  if {[lindex $fields 0] eq "guide"} {
    if {[llength $fields] ni {8 9} || ([llength $fields] == 9 && [lindex $fields 8] ne "pin")} {
      utl::error FLW 899 "ECO: '$line' needs a net, two layers, four coordinates and at most 'pin'."
    }
    lappend guides [lrange $fields 1 end]
    continue
  }
  if {[lindex $fields 0] eq "reroute"} {
    if {$fields ne {reroute guided}} { utl::error FLW 985 "Unknown ECO edit: $line" }
    set reroute_guided 1
    continue
  }
  if {[lindex $fields 0] eq "keepout"} {
    if {[llength $fields] != 5} { utl::error FLW 978 "ECO: '$line' needs four coordinates." }
    lappend keepouts [lrange $fields 1 4]
    continue
  }
  if {[lindex $fields 0] eq "repair" && $named ne ""} {
    utl::error FLW 993 "ECO: '$line' comes after the named edit '$named', whose nets have no parasitics; list the repairs first."
  }
  if {[lindex $fields 0] ne "repair"} { set named $line }
  switch [lindex $fields 0] {
    hold {
      lassign $fields kind pin_name count
      for {set step 0} {$step < $count} {incr step} {
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 980 "No pin $pin_name." }
        set buffer [insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ${prefix}_$index \
          -net_name ${prefix}_${index}_net]
        lappend added [[sta::sta_to_db_inst $buffer] getName]
        incr index
      }
    }
    tap {
      set source [$block findNet [lindex $fields 1]]
      if {$source eq "NULL"} { utl::error FLW 988 "No net [lindex $fields 1]." }
      set master [[ord::get_db] findMaster [lindex $fields 2]]
      set buffer [odb::dbInst_create $block $master ${prefix}_$index]
      set tap_net [odb::dbNet_create $block ${prefix}_${index}_net]
      $tap_net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $tap_net
      set sx 0
      set sy 0
      foreach pin_name [lrange $fields 3 end] {
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 980 "No pin $pin_name." }
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        $iterm disconnect
        $iterm connect $tap_net
        lassign [$inst getLocation] lx ly
        set sx [expr {$sx + $lx}]
        set sy [expr {$sy + $ly}]
      }
      set count [expr {[llength $fields] - 3}]
      $buffer setLocation [expr {round($sx / $count)}] [expr {round($sy / $count)}]
      $buffer setPlacementStatus PLACED
      lappend added [$buffer getName]
      incr index
    }
    repair {
      if {!$timed} { utl::error FLW 991 "ECO: '$line' needs ECO_SPEF and ECO_SDC." }
      set masters [dict create]
      foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
      switch [lindex $fields 1] {
        design {
          # An optional margin (percent) on slew and capacitance: each full reroute moves the routed slews of
          # the repaired nets by a few percent either way.
          if {[llength $fields] > 2} {
            repair_design -slew_margin [lindex $fields 2] -cap_margin [lindex $fields 2]
          } else {
            repair_design
          }
        }
        setup { repair_timing -setup -setup_margin [lindex $fields 2] -verbose }
        hold { repair_timing -hold -hold_margin [lindex $fields 2] -setup_margin 0 -verbose }
        default { utl::error FLW 985 "Unknown ECO edit: $line" }
      }
      set changed 0
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
          lappend added $name
          incr changed
        }
      }
      utl::info FLW 992 "ECO: '$line' added or resized $changed cells."
    }
    feed {
      if {[llength $fields] != 3} { utl::error FLW 994 "ECO: '$line' needs a pin and a net." }
      lassign $fields kind pin_name net_name
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 980 "No pin $pin_name." }
      set iterm [sta::sta_to_db_pin $pin]
      if {![$iterm isInputSignal]} { utl::error FLW 995 "ECO: $pin_name is no input pin." }
      set source [$block findNet $net_name]
      if {$source eq "NULL"} { utl::error FLW 988 "No net $net_name." }
      if {[$source getSigType] ne "CLOCK" || [[$iterm getNet] getSigType] ne "CLOCK"} {
        utl::error FLW 996 "ECO: 'feed' moves a pin between clock nets only: $pin_name, $net_name."
      }
      set old [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect $source
      utl::info FLW 997 "ECO: $pin_name moved from $old to $net_name."
    }
    size {
      lassign $fields kind name cell
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { utl::error FLW 984 "No instance $name." }
      set master [[ord::get_db] findMaster $cell]
      if {$master eq "NULL"} { utl::error FLW 989 "No cell $cell." }
      $inst swapMaster $master
      lappend added $name
    }
    split {
      set pins {}
      set at [lsearch -exact $fields at]
      set pin_fields [expr {$at < 0 ? [lrange $fields 2 end] : [lrange $fields 2 [expr {$at - 1}]]}]
      foreach pin_name $pin_fields {
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 980 "No pin $pin_name." }
        lappend pins $pin
      }
      set buffer [insert_buffer -load_pins $pins -buffer_cell [lindex $fields 1] -buffer_name ${prefix}_$index \
        -net_name ${prefix}_${index}_net]
      set inst [sta::sta_to_db_inst $buffer]
      if {$at >= 0} {
        set dbu [$block getDbUnitsPerMicron]
        $inst setLocation [expr {round([lindex $fields $at+1] * $dbu)}] [expr {round([lindex $fields $at+2] * $dbu)}]
      }
      lappend added [$inst getName]
      incr index
    }
    move {
      lassign $fields kind name x y
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { utl::error FLW 984 "No instance $name." }
      $inst setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
      lappend added $name
    }
    fanout {
      lassign $fields kind limit cell
      set wide {}
      foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $limit} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getBTerms]]} continue
        lappend wide $net
      }
      foreach net $wide {
        lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          lassign [[$iterm getInst] getLocation] lx ly
          lappend loads [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $iterm $lx $ly]
        }
        set loads [lsort -real -index 0 $loads]
        set far [lrange $loads [expr {[llength $loads] / 2}] end]
        set pins {}
        set sx 0
        set sy 0
        foreach load $far {
          lassign $load distance iterm lx ly
          lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          set sx [expr {$sx + $lx}]
          set sy [expr {$sy + $ly}]
        }
        set buffer [insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net]
        set inst [sta::sta_to_db_inst $buffer]
        set name [$inst getName]
        $inst setLocation [expr {round($sx / [llength $far])}] [expr {round($sy / [llength $far])}]
        utl::info FLW 986 "ECO: [$net getName] with [llength $loads] loads split, [llength $far] behind $name."
        lappend added $name
        incr index
      }
    }
    default { utl::error FLW 985 "Unknown ECO edit: $line" }
  }
}

# A frozen region is released for later rounds and sign-off.
foreach inst $frozen_insts { $inst setDoNotTouch 0 }
foreach net $frozen_nets { $net setDoNotTouch 0 }

# PLACEMENT
# Only the new buffers and the moved cells move: every other cell is held in place while they are legalized.
# Only the cells held here are released afterwards: macros and blocks keep their own FIRM status (released, the
# top's banks failed the placement check's padding).
set moving [dict create]
foreach name $added { dict set moving $name 1 }
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
# With 'pad', the moving cells keep that many free sites on each side: a third round's whole reroute of the top
# stayed at six M2 violations (shorts and end-of-line keep-outs, the marks of pins reached from both sides) for
# over 35 router rounds after 481 cells had been legalized into the gaps between held cells.
if {$pad_sites > 0} {
  foreach name [dict keys $moving] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { dpl::set_padding_inst $inst $pad_sites $pad_sites }
  }
  utl::info FLW 979 "ECO: [dict size $moving] cells legalized with $pad_sites sites of padding on each side."
}
# With 'keepout', the legalizer sees a hard placement blockage over each box, so that the moving cells leave it;
# the third round's padded reroute of the top stalled at one M2 short inside a cluster whose rows were already full
# in the second round, which had routed clean (design review row 24).
set blockages {}
set dbu [$block getDbUnitsPerMicron]
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  lappend blockages [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  set inside 0
  foreach name [dict keys $moving] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign [$inst getLocation] lx ly
    if {$lx >= $x0 * $dbu && $lx <= $x1 * $dbu && $ly >= $y0 * $dbu && $ly <= $y1 * $dbu} { incr inside }
  }
  utl::info FLW 977 "ECO: keepout $box: $inside of the round's cells stand inside it before legalization."
}
# A level may give the legalizer a reach of its own (ECO_PLACE_ARGS, the top's placement reach).
if {[info exists ::env(ECO_PLACE_ARGS)]} { detailed_placement {*}$::env(ECO_PLACE_ARGS) } else { detailed_placement }
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  foreach name [dict keys $moving] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set b [$inst getBBox]
    if {[$b xMax] > $x0 * $dbu && [$b xMin] < $x1 * $dbu && [$b yMax] > $y0 * $dbu && [$b yMin] < $y1 * $dbu} {
      utl::error FLW 976 "ECO: $name stands inside the keepout $box after legalization."
    }
  }
}
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
foreach inst $held { $inst setPlacementStatus PLACED }
# ECO_PLACED_ODB, if set, keeps the legalized database before routing, to read a round's placement.
if {[info exists ::env(ECO_PLACED_ODB)] && $::env(ECO_PLACED_ODB) ne ""} { write_db $::env(ECO_PLACED_ODB) }
global_connect

# ROUTING
# Rerouting only the nets near the edits stopped at DRT-1231 on an untouched pin (fill_data_q[41]/SE) even after
# every pin without an access point had lost its net's wires (2,605 nets in all). The global route is updated for
# the new nets, every signal wire is destroyed, and the detailed router routes the whole block again along the
# guides. A round with 'reroute guided' moves no cell, and only its guided nets lose their wires.
global_route -end_incremental
# A guided net's global route is replaced by its listed boxes, which the detailed router then follows.
set tech [ord::get_db_tech]
set guided [dict create]
foreach guide $guides {
  lassign $guide name layer_name via_name x0 y0 x1 y1 pin
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 898 "ECO: no net $name to guide." }
  set layer [$tech findLayer $layer_name]
  set via_layer [$tech findLayer $via_name]
  if {$layer eq "NULL" || $via_layer eq "NULL"} { utl::error FLW 898 "ECO: no layer $layer_name or $via_name." }
  if {![dict exists $guided $name]} {
    foreach old [$net getGuides] { odb::dbGuide_destroy $old }
    dict set guided $name $net
  }
  set box [odb::Rect]
  $box init [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set new_guide [odb::dbGuide_create $net $layer $via_layer $box 0]
  if {$pin eq "pin"} { $new_guide setIsConnectedToTerm 1 }
}
if {[dict size $guided]} {
  utl::info FLW 897 "ECO: [llength $guides] guide boxes replace the global route of [join [dict keys $guided] {, }]."
}
set rerouted 0
if {$reroute_guided} {
  if {[llength $added] || ![dict size $guided]} {
    utl::error FLW 896 "ECO: 'reroute guided' needs guided nets and a round that adds, moves and resizes no cell."
  }
  dict for {name net} $guided {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
  }
} else {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 982 "ECO: $rerouted nets routed again."
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# ECO_ROUTE_ITERS (default 64) caps the router's rounds in the whole reroute; the markers it leaves go to the
# tries below, which route their nets alone.
set route_iters [expr {[info exists ::env(ECO_ROUTE_ITERS)] && $::env(ECO_ROUTE_ITERS) ne "" ? $::env(ECO_ROUTE_ITERS) : 64}]
if {![string is integer -strict $route_iters] || $route_iters < 1} { utl::error FLW 882 "ECO_ROUTE_ITERS '$route_iters' is no positive count." }
detailed_route -droute_end_iter $route_iters -verbose 1 -output_drc [file rootname $::env(OUT_ODB)]_drc.rpt \
  -drc_report_iter_step 8

# MARKERS LEFT BY THE REROUTE
# The whole reroute of the bank's ECO held one M4 spacing marker at a register file's pin edge through its last
# router rounds. The nets that the router's report names at each marker lose their wires and are routed alone
# again, with the rest of the routes in place, up to three times with another seed each time. An unreadable
# report stops the round; markers still left after the third try, or after a try that did not lower their count,
# stay in the report that sign-off reads (in the bank's ECO each try took about 27 minutes, and the second and
# third left the one marker that the first had left).
proc eco_marker_nets {report} {
  set block [ord::get_db_block]
  if {![file readable $report]} { utl::error FLW 892 "ECO: no router report $report." }
  set names [dict create]
  set markers 0
  set fh [open $report]
  while {[gets $fh line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source $sources {
      regsub {^net:} $source {} name
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set names $name $net }
    }
  }
  close $fh
  return [list $markers $names]
}
set report [file rootname $::env(OUT_ODB)]_drc.rpt
for {set try 1} {$try <= 3 && [detailed_route_num_drvs] > 0} {incr try} {
  lassign [eco_marker_nets $report] markers nets
  if {$markers == 0 || [dict size $nets] == 0} {
    utl::error FLW 891 "ECO: the router's report lists $markers markers and [dict size $nets] nets, against\
      [detailed_route_num_drvs] markers counted."
  }
  utl::info FLW 890 "ECO: [detailed_route_num_drvs] markers left; try $try routes [dict size $nets] nets again:\
    [join [lrange [dict keys $nets] 0 9] {, }]"
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set before [detailed_route_num_drvs]
  if {[catch {detailed_route -droute_end_iter 64 -verbose 1 -or_seed [expr {41 + $try}] -output_drc $report} err]} {
    utl::warn FLW 888 "ECO: the router stopped on try $try: $err"
    break
  }
  if {[detailed_route_num_drvs] >= $before} {
    utl::info FLW 883 "ECO: try $try left [detailed_route_num_drvs] markers of $before; no further try."
    break
  }
}
utl::info FLW 889 "ECO: [detailed_route_num_drvs] markers after the route."
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 981 "ECO: [llength $added] cells added, resized or moved: [lrange $added 0 19][expr {[llength $added] > 20 ? " and more" : ""}]"
write_db $::env(OUT_ODB)
