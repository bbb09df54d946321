# CLOCK TREE, AFTER THE BUILDER
# Sourced by the flow after clock_tree_synthesis (POST_CTS_TCL), with SKIP_CTS_REPAIR_TIMING = 1.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leaf nets: clock nets driven by a tree buffer that reach a flop's clock pin, as {net driver port}, where port
# is the clock port above the leaf, or empty when a clock gate lies between them.
proc attn_clock_root {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { return "" }
    foreach iterm [[$driver getInst] getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet] } }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc attn_clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
          lappend leaves [list [$iterm getNet] $inst [attn_clock_root [$iterm getNet]]]
          break
        }
      }
    }
  }
  return $leaves
}

set leaf_names_all [lmap leaf [attn_clock_leaves] { [lindex $leaf 0] getName }]

# MACRO CLOCK PINS
# Each macro clock pin taken off in cts_pre.tcl gets a buffer of its own beside it, driven from the net one level
# above the nearest ungated leaf, so that the macro is clocked with the registers around it. Its wire from that
# net comes out longer than a leaf's, and the macros land 10 to 30 ps after the registers' mean.
set leaves [attn_clock_leaves]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set core [$block getCoreArea]
set index 0
foreach entry $::attn_macro_clock_pins {
  lassign $entry inst_name pin_name port
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] ok px py
  if {!$ok} { lassign [[$inst getBBox] getBox] px py }
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver root
    if {$root ne $port} continue
    lassign [$driver getLocation] bx by
    set distance [expr {abs($bx - $px) + abs($by - $py)}]
    if {$best eq "" || $distance < $best_distance} { set best $driver; set best_distance $distance }
  }
  if {$best eq ""} { utl::error FLW 961 "The tree of $port has no ungated leaf for $inst_name." }
  set parent [[$best findITerm A] getNet]
  set upper [$parent getFirstOutput]
  set source [expr {$upper eq "NULL" ? $parent : [[[$upper getInst] findITerm A] getNet]}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$inst getBBox]
  if {$px - [$box xMin] < [$box xMax] - $px} {
    set x [expr {[$box xMin] - 4 * $dbu - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + 4 * $dbu}]
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max($py, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 962 [format "%s/%s on clkbuf_macro_%d, from %s." $inst_name $pin_name $index [$source getName]]
  incr index
}
detailed_placement

# BLOCK CLOCK PINS
# A hardened block's registers sit its insertion delay (the mean of the view's min and max clock tree path, at
# the slow corner) behind its clock pin. Each block pin gets a buffer beside it, fed from the clock net whose
# measured arrival brings the block's registers nearest the top registers' mean; the nets are tried from the
# root down and the best one stays.
proc attn_view_insertion {master} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[file tail $lib] ne "${master}_slow.lib"} continue
    set file [open $lib]
    set text [read $file]
    close $file
    set values {}
    foreach kind {min max} {
      set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"}]
      if {![regexp $pattern $text -> value]} {
        utl::error FLW 965 "$lib has no $kind clock tree path."
      }
      lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
  utl::error FLW 966 "No slow view of $master among SLOW_LIB_FILES."
}

proc attn_relay_chain {block master prefix source count sx sy bx by core} {
  set upstream $source
  for {set step 0} {$step < $count} {incr step} {
    set relay [odb::dbInst_create $block $master clkbuf_${prefix}_relay$step]
    set relay_net [odb::dbNet_create $block clknet_${prefix}_relay$step]
    $relay_net setSigType CLOCK
    [$relay findITerm A] connect $upstream
    [$relay findITerm Y] connect $relay_net
    set fraction [expr {$step / double($count)}]
    set rx [expr {min(max(int($sx + ($bx - $sx) * $fraction), [$core xMin]), [$core xMax] - [$master getWidth])}]
    set ry [expr {min(max(int($sy + ($by - $sy) * $fraction), [$core yMin]), [$core yMax] - [$master getHeight])}]
    $relay setLocation $rx $ry
    $relay setPlacementStatus PLACED
    set upstream $relay_net
  }
  return $upstream
}

proc attn_remove_chain {block prefix} {
  for {set step 0} {[set relay [$block findInst clkbuf_${prefix}_relay$step]] ne "NULL"} {incr step} {
    [$relay findITerm A] disconnect
    [$relay findITerm Y] disconnect
    odb::dbInst_destroy $relay
    odb::dbNet_destroy [$block findNet clknet_${prefix}_relay$step]
  }
}

proc attn_arrival_ps {pin_name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} { return 1e9 }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict size $found]} { return 1e9 }
  set worst 0
  foreach value [dict values [lindex [dict values $found] 0]] { set worst [expr {max($worst, $value)}] }
  return [expr {$worst * 1e12}]
}

# TRUNK REPEATERS
# The builder leaves long nets in the trunk: at the top, 92 um from the clk pin to a BUFx6f and 125 um from there
# to the register tree's root at the spine's centre, one net each. Global route's overflow rounds rerouted the
# second around congested cells, which took it from 51 to 201 ps and put every top register 150 ps behind the
# banks. From each clock port, every branch is followed down its single-load nets to the first buffer that
# branches, and each of those nets longer than CTS_TRUNK_STEP (um) is cut by BUFx12 repeaters evenly on the line
# from its driver, so that a detour can only lengthen a short segment. Repeaters that would stand over a block
# are left out, because the nearest row may be far (the south pins' nets cross a lower bank). A branch that gains
# less delay than the port's slowest one is padded with BUFx12 in series before its branching buffer, so that the
# builder's balance between the branches (the register tree against the clock gates' tree) stays. All of this comes before the
# registers' mean is measured, and the delay buffers below then take only what the mean still lacks.
proc attn_over_block {block x y} {
  # A repeater over a hardened block or a macro would only be legalized to the nearest row.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
  }
  return 0
}
proc attn_single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} { return [lindex $loads 0] }
  return ""
}
proc attn_output_net {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] } }
  return ""
}
if {[info exists ::env(CTS_TRUNK_STEP)] && $::env(CTS_TRUNK_STEP) > 0} {
  set step_dbu [expr {int($::env(CTS_TRUNK_STEP) * $dbu)}]
  set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set repeaters 0
  set padding 0
  foreach bterm [$block getBTerms] {
    set port_net [$bterm getNet]
    if {$port_net eq "NULL" || [$port_net getSigType] ne "CLOCK" || [$bterm getIoType] ne "INPUT"} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    # Branches: each buffer on the port's net, followed down its single-load nets.
    set branches {}
    foreach load [$port_net getITerms] {
      if {![$load isInputSignal] || ![regexp {^BUF} [[[$load getInst] getMaster] getName]]} continue
      set links [list [list $port_net $px $py $load]]
      set inst [$load getInst]
      while {[set out [attn_output_net $inst]] ne "" && [set next [attn_single_load $out]] ne ""} {
        lassign [$inst getLocation] ix iy
        lappend links [list $out $ix $iy $next]
        set inst [$next getInst]
      }
      set end_pin "[$inst getName]/A"
      lappend branches [list $links $inst [attn_arrival_ps $end_pin]]
    }
    set gains {}
    foreach branch $branches {
      lassign $branch links end before
      foreach link $links {
        lassign $link net sx sy load
        set inst [$load getInst]
        lassign [$inst getLocation] lx ly
        set length [expr {abs($lx - $sx) + abs($ly - $sy)}]
        set count [expr {int(ceil(double($length) / $step_dbu)) - 1}]
        if {$count <= 0} continue
        set upstream $net
        set placed 0
        for {set k 1} {$k <= $count} {incr k} {
          set fraction [expr {$k / double($count + 1)}]
          set rx [expr {min(max(int($sx + ($lx - $sx) * $fraction), [$core xMin]), [$core xMax] - [$repeater_master getWidth])}]
          set ry [expr {min(max(int($sy + ($ly - $sy) * $fraction), [$core yMin]), [$core yMax] - [$repeater_master getHeight])}]
          if {[attn_over_block $block $rx $ry]} continue
          set repeater [odb::dbInst_create $block $repeater_master clkbuf_trunk_$repeaters]
          set repeater_net [odb::dbNet_create $block clknet_trunk_$repeaters]
          $repeater_net setSigType CLOCK
          [$repeater findITerm A] connect $upstream
          [$repeater findITerm Y] connect $repeater_net
          $repeater setLocation $rx $ry
          $repeater setPlacementStatus PLACED
          set upstream $repeater_net
          incr repeaters
          incr placed
        }
        if {$placed} {
          $load disconnect
          $load connect $upstream
        }
        utl::info FLW 970 [format "Trunk of %s, %s to %s: %.1f um, %d repeaters, %d of them over a block and left out." \
          [$bterm getName] [$net getName] [$inst getName] [expr {$length / double($dbu)}] $placed [expr {$count - $placed}]]
      }
    }
    estimate_parasitics -placement
    set gains {}
    foreach branch $branches {
      lassign $branch links end before
      lappend gains [expr {[attn_arrival_ps "[$end getName]/A"] - $before}]
    }
    set most [tcl::mathfunc::max 0 {*}$gains]
    foreach branch $branches gain $gains {
      lassign $branch links end before
      set pad 0
      while {$most - $gain > 8 && $pad < 8} {
        set input [$end findITerm A]
        set feed [$input getNet]
        set delay [odb::dbInst_create $block $repeater_master clkbuf_trunk_pad$padding]
        set link [odb::dbNet_create $block clknet_trunk_pad$padding]
        $link setSigType CLOCK
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $link
        $input disconnect
        $input connect $link
        lassign [$end getLocation] ex ey
        $delay setLocation $ex [expr {$ey + ($ey > [$core yMin] + 2 * [$repeater_master getHeight] ? -1 : 1) * [$repeater_master getHeight]}]
        $delay setPlacementStatus PLACED
        estimate_parasitics -placement
        set gain [expr {[attn_arrival_ps "[$end getName]/A"] - $before}]
        incr padding
        incr pad
      }
      utl::info FLW 972 [format "Trunk of %s to %s: %+.1f ps against the slowest branch's %+.1f ps, %d pad buffers." \
        [$bterm getName] [$end getName] $gain $most $pad]
    }
  }
  utl::info FLW 971 "Trunk repeaters: $repeaters, pad buffers: $padding."
  detailed_placement
}

# LEAF SPLIT
# The builder's clusters reach 83 um across on hclk and 90 um on tck, whose registers are few and scattered, and
# the routed leaves of such nets reached 98 ps of slew against 60 ps at the clock pins. A buffer-driven leaf net
# whose loads span more than CTS_LEAF_SPAN (um, half perimeter) is cut along its longer side into parts of equal
# load count, each with a BUFx12 of its own at the part's centre, fed from the net above the leaf buffer, so that
# every register keeps the same number of levels. A leaf buffer more than half that span from the centre of a
# leaf's loads is moved to the centre.
if {[info exists ::env(CTS_LEAF_SPAN)] && $::env(CTS_LEAF_SPAN) > 0} {
  set span_dbu [expr {int($::env(CTS_LEAF_SPAN) * $dbu)}]
  set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set split_nets 0
  set split_buffers 0
  set moved_drivers 0
  foreach leaf [attn_clock_leaves] {
    lassign $leaf net driver root
    set parent [[$driver findITerm A] getNet]
    if {$parent eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
      lappend loads [list $iterm $x $y]
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span_dbu} {
      # A leaf whose loads lie close together can still have its buffer far from them, which costs the loads'
      # clock-pin slew: a buffer more than half the span from its loads' centre is moved there.
      set cx [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set cy [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx + [[$driver getMaster] getWidth] / 2 - $cx) + abs($dy - $cy)}]
      if {$distance > $span_dbu / 2} {
        set cx [expr {min(max($cx - [[$driver getMaster] getWidth] / 2, [$core xMin]), [$core xMax] - [[$driver getMaster] getWidth])}]
        set cy [expr {min(max($cy, [$core yMin]), [$core yMax] - [[$driver getMaster] getHeight])}]
        $driver setLocation $cx $cy
        utl::info FLW 867 [format "Leaf buffer %s moved %.1f um to its %d loads." [$driver getName] \
          [expr {$distance / double($dbu)}] [llength $loads]]
        incr moved_drivers
      }
      continue
    }
    set parts [expr {int(ceil(double($width + $height) / $span_dbu))}]
    set parts [expr {min($parts, [llength $loads])}]
    set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set per_part [expr {int(ceil(double([llength $loads]) / $parts))}]
    for {set part 0} {$part < $parts} {incr part} {
      set group [lrange $loads [expr {$part * $per_part}] [expr {($part + 1) * $per_part - 1}]]
      if {![llength $group]} continue
      set cx [expr {int([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group])}]
      set cy [expr {int([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group])}]
      set cx [expr {min(max($cx - [$leaf_master getWidth] / 2, [$core xMin]), [$core xMax] - [$leaf_master getWidth])}]
      set cy [expr {min(max($cy, [$core yMin]), [$core yMax] - [$leaf_master getHeight])}]
      if {$part == 0} {
        $driver setLocation $cx $cy
        continue
      }
      set buffer [odb::dbInst_create $block $leaf_master clkbuf_leafsplit_$split_buffers]
      set part_net [odb::dbNet_create $block clknet_leafsplit_$split_buffers]
      $part_net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $part_net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $part_net
      }
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      incr split_buffers
    }
    utl::info FLW 973 [format "Leaf %s split in %d parts (%.1f um across, %d loads)." [$net getName] $parts \
      [expr {($width + $height) / double($dbu)}] [llength $loads]]
    incr split_nets
  }
  utl::info FLW 974 "Leaf split: $split_nets nets, $split_buffers buffers; $moved_drivers leaf buffers moved to their loads."
  detailed_placement
}

if {[llength $::attn_block_clock_pins]} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set register_mean [expr {[dict get [lindex [::clock_arrival::measure clk] 2] slow] * 1e12}]

  # REGISTER TREE DELAY
  # Bank 3's clock pin, about 280 um from the clock port, could not be clocked before 243 ps even through five
  # relays, so the registers' mean must reach the view's insertion plus 250 ps. Where the builder's tree is
  # shorter, buffers go in series right after the clock port, ahead of every branch, until the mean does. The
  # blocks are hung afterwards and may take the port's net.
  set view_insertion 0
  foreach entry $::attn_block_clock_pins {
    set view_insertion [expr {max($view_insertion, [attn_view_insertion [[[$block findInst [lindex $entry 0]] getMaster] getName]])}]
  }
  set wanted_mean [expr {$view_insertion + 250.0}]
  set port_net [[$block findBTerm clk] getNet]
  set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
  set step 0
  while {$register_mean < $wanted_mean - 10 && $step < 16} {
    set delay [odb::dbInst_create $block $buffer_master clkbuf_root_delay$step]
    set link [odb::dbNet_create $block clknet_root_delay$step]
    $link setSigType CLOCK
    foreach load [$port_net getITerms] {
      $load disconnect
      $load connect $link
    }
    [$delay findITerm A] connect $port_net
    [$delay findITerm Y] connect $link
    set x [expr {min(max([$port_box xMax], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set register_mean [expr {[dict get [lindex [::clock_arrival::measure clk] 2] slow] * 1e12}]
    incr step
  }
  utl::info FLW 968 [format "Clock root: %d delay buffers after the port, registers' mean %.1f ps against %.1f ps." \
    $step $register_mean $wanted_mean]
  detailed_placement
  estimate_parasitics -placement

  set index 0
  foreach entry $::attn_block_clock_pins {
    lassign $entry inst_name pin_name port
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set target [expr {$register_mean - [attn_view_insertion [[$inst getMaster] getName]]}]
    lassign [$iterm getAvgXY] ok px py
    # Candidates: the port's net and every trunk net of the same clock that arrives up to 250 ps ahead of the
    # target, nearest the pin first; the relays, the buffer and the wire take the rest. Another block's chain is
    # not a candidate, since a second load would move that block.
    set candidates {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net getName] in $leaf_names_all} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq $port} { lappend candidates [list $net 1e9] }
        continue
      }
      if {![string match clkbuf_* [[$driver getInst] getName]] || [attn_clock_root $net] ne $port} continue
      if {[string match clkbuf_block_* [[$driver getInst] getName]]} continue
      set arrival [attn_arrival_ps "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      if {$arrival > $target || $arrival < $target - 250} continue
      lassign [[$driver getInst] getLocation] dx dy
      lappend candidates [list $net [expr {abs($dx - $px) + abs($dy - $py)}]]
    }
    set port_net [lsearch -inline -index 1 -real $candidates 1e9]
    set candidates [lrange [lsort -real -index 1 [lsearch -all -inline -not -index 1 -real $candidates 1e9]] 0 2]
    if {$port_net ne ""} { lappend candidates $port_net }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_block_$index]
    set tap [odb::dbNet_create $block clknet_block_$index]
    $tap setSigType CLOCK
    [$buffer findITerm Y] connect $tap
    $iterm connect $tap
    set box [$inst getBBox]
    set x [expr {min(max($px - [$buffer_master getWidth] / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {$py < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - 2 * [$buffer_master getHeight] : [$box yMax] + [$buffer_master getHeight]}]
    $buffer setLocation $x [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setPlacementStatus PLACED
    # RELAYS
    # The wire to a block is long, and hung straight on a trunk net it slowed every register behind that net
    # (the registers' mean moved 55 ps after the blocks were hung). The block's buffer is therefore fed by a
    # chain of relays whose first stands at the trunk net's driver, so that the trunk sees one input. Each
    # candidate is tried with one to five relays spread evenly towards the block. Delay buffers can still pad an
    # early arrival, so lateness weighs four times as much as earliness in the choice.
    set best ""
    set best_error 1e9
    foreach candidate $candidates {
      set net [lindex $candidate 0]
      set source_driver [$net getFirstOutput]
      if {$source_driver eq "NULL"} {
        set source_box [lindex [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBoxes] 0]
        set sx [expr {([$source_box xMin] + [$source_box xMax]) / 2}]
        set sy [expr {([$source_box yMin] + [$source_box yMax]) / 2}]
      } else {
        lassign [[$source_driver getInst] getLocation] sx sy
      }
      lassign [$buffer getLocation] bx by
      for {set count 1} {$count <= 5} {incr count} {
        set chain_end [attn_relay_chain $block $buffer_master block_$index $net $count $sx $sy $bx $by $core]
        [$buffer findITerm A] connect $chain_end
        estimate_parasitics -placement
        set arrival [attn_arrival_ps "$inst_name/$pin_name"]
        [$buffer findITerm A] disconnect
        attn_remove_chain $block block_$index
        set score [expr {$arrival > $target ? $arrival - $target : 0.25 * ($target - $arrival)}]
        if {$score < $best_error} {
          set best $net
          set best_count $count
          set best_source [list $sx $sy]
          set best_error $score
        }
      }
    }
    lassign $best_source sx sy
    lassign [$buffer getLocation] bx by
    set best [attn_relay_chain $block $buffer_master block_$index $best $best_count $sx $sy $bx $by $core]
    [$buffer findITerm A] connect $best
    estimate_parasitics -placement
    set best_arrival [attn_arrival_ps "$inst_name/$pin_name"]
    set best_error [expr {abs($best_arrival - $target)}]
    # A block that still arrives early is delayed by more buffers in series, each kept only if it helps.
    set step 0
    while {$target - $best_arrival > 10 && $step < 8} {
      set delay [odb::dbInst_create $block $buffer_master clkbuf_block_${index}_delay$step]
      set link [odb::dbNet_create $block clknet_block_${index}_delay$step]
      $link setSigType CLOCK
      [$buffer findITerm A] disconnect
      [$delay findITerm A] connect $best
      [$delay findITerm Y] connect $link
      [$buffer findITerm A] connect $link
      lassign [$buffer getLocation] bx by
      $delay setLocation $bx [expr {$by + ($by > [$core yMin] + [$buffer_master getHeight] ? -1 : 1) * [$buffer_master getHeight]}]
      $delay setPlacementStatus PLACED
      estimate_parasitics -placement
      set arrival [attn_arrival_ps "$inst_name/$pin_name"]
      if {abs($arrival - $target) >= $best_error} {
        [$buffer findITerm A] disconnect
        [$delay findITerm A] disconnect
        [$delay findITerm Y] disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $link
        [$buffer findITerm A] connect $best
        break
      }
      set best $link
      set best_arrival $arrival
      set best_error [expr {abs($arrival - $target)}]
      incr step
    }
    utl::info FLW 967 [format "%s/%s on clkbuf_block_%d from %s: %.1f ps against %.1f ps (registers' mean %.1f less the view's %.1f)." \
      $inst_name $pin_name $index [$best getName] $best_arrival $target $register_mean [expr {$register_mean - $target}]]
    incr index
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  utl::info FLW 969 [format "Registers' mean after the blocks were hung: %.1f ps." \
    [expr {[dict get [lindex [::clock_arrival::measure clk] 2] slow] * 1e12}]]
}

# CLOCK ALIGNMENT
# Shift times clk and hclk together from one tester clock. hclk's tree (64 registers, from a south pin) came out
# about 310 ps ahead of clk's registers (slow, placement parasitics), so every path from hclk to clk needed that
# much hold delay in shift: sign-off read -108 ps at 16 endpoints, and a hold repair with that relation in the
# flow's SDC went to about 2,000 buffers. In func the two clocks are asynchronous and the AHB port budgets count
# from hclk's own mean, so a later hclk costs nothing there. For each LATE:REFERENCE pair in CTS_ALIGN_CLOCKS,
# delay buffers go in series between LATE's port net and its loads, beside its first buffer in the spine (its
# pin is under a bank), until LATE's registers' mean comes within 15 ps of REFERENCE's.
if {[info exists ::env(CTS_ALIGN_CLOCKS)] && [llength $::env(CTS_ALIGN_CLOCKS)]} {
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  foreach pair $::env(CTS_ALIGN_CLOCKS) {
    lassign [split $pair :] late reference
    set port_net [[$block findBTerm $late] getNet]
    set loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $loads]} { utl::error FLW 975 "The $late port's net has no load to align." }
    lassign [[[lindex $loads 0] getInst] getLocation] lx ly
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set wanted [expr {[dict get [lindex [::clock_arrival::measure $reference] 2] slow] * 1e12}]
    set mean [expr {[dict get [lindex [::clock_arrival::measure $late] 2] slow] * 1e12}]
    set before $mean
    set step 0
    while {$mean < $wanted - 15 && $step < 24} {
      set delay [odb::dbInst_create $block $delay_master clkbuf_align_${late}_$step]
      set link [odb::dbNet_create $block clknet_align_${late}_$step]
      $link setSigType CLOCK
      foreach load $loads {
        $load disconnect
        $load connect $link
      }
      [$delay findITerm A] connect $port_net
      [$delay findITerm Y] connect $link
      set y [expr {min(max($ly + ($step % 6 + 1) * [$delay_master getHeight], [$core yMin]), [$core yMax] - [$delay_master getHeight])}]
      set x [expr {min(max($lx + ($step / 6) * 2 * [$delay_master getWidth], [$core xMin]), [$core xMax] - [$delay_master getWidth])}]
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set loads [list [$delay findITerm A]]
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set mean [expr {[dict get [lindex [::clock_arrival::measure $late] 2] slow] * 1e12}]
      incr step
    }
    utl::info FLW 976 [format "Clock %s aligned to %s: %d delay buffers, registers' mean %.1f ps from %.1f ps against %.1f ps." \
      $late $reference $step $mean $before $wanted]
  }
  detailed_placement
}

# LATE LEAVES
# The builder reaches the registers at the die's west end, u_fill's and u_dispatch's port registers among them,
# through long level-4 and level-5 nets (a BUFx12 driving 24 loads up to 108 um away), and with clock wires
# estimated on M5 those leaves came 60 to 85 ps after the registers' mean, as global route read them within
# 7 ps rms. Port inputs then took 7 to 12 hold buffers each, which crowded the fill port's edge until the
# detailed router stalled there (735 markers after 24 rounds, all in 9 x 22 um). Moving such a leaf up one level
# gained about 30 ps and loaded the net above for its neighbours. So, once the blocks are hung and the mean is
# final: the ungated leaves whose registers trail their clock's mean by more than CTS_LATE_LEAF ps are taken off
# the builder's nets, and those within CTS_LATE_REACH um of one another form a group with a branch of its own. A
# BUFx24 at the group's centre drives a BUFx12 for every 10 leaves, each at its leaves' centre, and is fed from a
# trunk net of the same clock through a chain of BUFx12 relays laid on the line between them. The trunk net is
# the one that needs the fewest relays by estimate (one relay carries about 22 ps or 40 um), and the chain's length
# is the one that brings the group's registers nearest the mean. Buffers left without loads are removed.
proc attn_group_mean {nets} {
  # The mean arrival at the registers on these leaf nets.
  set sum 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set arrival [attn_arrival_ps "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$arrival < 1e8} { set sum [expr {$sum + $arrival}]; incr count }
    }
  }
  return [expr {$count ? $sum / $count : 1e9}]
}
proc attn_prune {block inst} {
  # Removes a tree buffer whose output drives nothing, and then its driver if that is left the same way.
  while {[string match clkbuf_* [$inst getName]]} {
    set out [attn_output_net $inst]
    if {$out ne ""} {
      foreach iterm [$out getITerms] { if {[$iterm isInputSignal]} { return } }
    }
    set above [[$inst findITerm A] getNet]
    [$inst findITerm A] disconnect
    if {$out ne ""} {
      [$inst findITerm Y] disconnect
      odb::dbNet_destroy $out
    }
    utl::info FLW 979 "Tree buffer [$inst getName] left without loads and removed."
    odb::dbInst_destroy $inst
    if {$above eq "NULL"} { return }
    set driver [$above getFirstOutput]
    if {$driver eq "NULL"} { return }
    set inst [$driver getInst]
  }
}
if {[info exists ::env(CTS_LATE_LEAF)] && $::env(CTS_LATE_LEAF) > 0} {
  set reach_dbu [expr {int($::env(CTS_LATE_REACH) * $dbu)}]
  set relay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set branch_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set group_index 0
  set leaves_all [attn_clock_leaves]
  set leaf_names_now [lmap leaf $leaves_all { [lindex $leaf 0] getName }]
  foreach port [lsort -unique [lmap leaf $leaves_all { lindex $leaf 2 }]] {
    if {$port eq ""} continue
    set mean [expr {[dict get [lindex [::clock_arrival::measure $port] 2] slow] * 1e12}]
    set late {}
    foreach leaf $leaves_all {
      lassign $leaf net driver root
      if {$root ne $port} continue
      set leaf_value [attn_group_mean [list $net]]
      if {$leaf_value - $mean <= $::env(CTS_LATE_LEAF)} continue
      lassign [$driver getLocation] x y
      lappend late [list $net $driver $x $y $leaf_value]
    }
    # Groups: leaves joined when their buffers stand within the reach of one another.
    set groups {}
    foreach entry $late {
      set joined {}
      set rest {}
      foreach group $groups {
        set near 0
        foreach member $group {
          if {abs([lindex $member 2] - [lindex $entry 2]) + abs([lindex $member 3] - [lindex $entry 3]) <= $reach_dbu} { set near 1; break }
        }
        if {$near} { lappend joined {*}$group } else { lappend rest $group }
      }
      lappend joined $entry
      set groups [linsert $rest end $joined]
    }
    # Trunk nets of this clock that may feed a branch: not a leaf, not a block's chain, with their arrival.
    set trunk_nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net getName] in $leaf_names_now} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq $port} {
          set box [lindex [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBoxes] 0]
          lappend trunk_nets [list [$net getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 0.0]
        }
        continue
      }
      set name [[$driver getInst] getName]
      if {![string match clkbuf_* $name] || [string match clkbuf_block_* $name] || [string match clkbuf_late_* $name]} continue
      if {[attn_clock_root $net] ne $port} continue
      lassign [[$driver getInst] getLocation] x y
      lappend trunk_nets [list [$net getName] $x $y [attn_arrival_ps "$name/[[$driver getMTerm] getName]"]]
    }
    foreach group $groups {
      set nets [lmap member $group { lindex $member 0 }]
      set before [attn_group_mean $nets]
      set cx [expr {int([tcl::mathop::+ {*}[lmap member $group { lindex $member 2 }]] / [llength $group])}]
      set cy [expr {int([tcl::mathop::+ {*}[lmap member $group { lindex $member 3 }]] / [llength $group])}]
      set prefix late_$group_index
      set root [odb::dbInst_create $block $branch_master clkbuf_${prefix}_root]
      set root_net [odb::dbNet_create $block clknet_${prefix}_root]
      $root_net setSigType CLOCK
      [$root findITerm Y] connect $root_net
      $root setLocation [expr {min(max($cx, [$core xMin]), [$core xMax] - [$branch_master getWidth])}] $cy
      $root setPlacementStatus PLACED
      # The leaves, in parts of at most 10 along the group's longer side, each part under a BUFx12 of its own.
      set xs [lmap member $group { lindex $member 2 }]
      set ys [lmap member $group { lindex $member 3 }]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
      set sorted [lsort -integer -index $axis $group]
      set parts [expr {int(ceil([llength $sorted] / 10.0))}]
      set per_part [expr {int(ceil([llength $sorted] / double($parts)))}]
      set old_drivers {}
      for {set part 0} {$part < $parts} {incr part} {
        set members [lrange $sorted [expr {$part * $per_part}] [expr {($part + 1) * $per_part - 1}]]
        if {![llength $members]} continue
        set px [expr {int([tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members])}]
        set py [expr {int([tcl::mathop::+ {*}[lmap member $members { lindex $member 3 }]] / [llength $members])}]
        set branch [odb::dbInst_create $block $relay_master clkbuf_${prefix}_part$part]
        set branch_net [odb::dbNet_create $block clknet_${prefix}_part$part]
        $branch_net setSigType CLOCK
        [$branch findITerm A] connect $root_net
        [$branch findITerm Y] connect $branch_net
        $branch setLocation [expr {min(max($px, [$core xMin]), [$core xMax] - [$relay_master getWidth])}] $py
        $branch setPlacementStatus PLACED
        foreach member $members {
          set input [[lindex $member 1] findITerm A]
          set feed [$input getNet]
          if {$feed ne "NULL"} {
            set upper [$feed getFirstOutput]
            if {$upper ne "NULL"} { lappend old_drivers [$upper getInst] }
          }
          $input disconnect
          $input connect $branch_net
        }
      }
      foreach inst [lsort -unique $old_drivers] { attn_prune $block $inst }
      # The feed: the trunk net that needs the fewest relays by estimate, at least 150 ps ahead of the mean.
      set best ""
      set best_cost 1e9
      foreach candidate $trunk_nets {
        lassign $candidate name x y arrival
        if {[$block findNet $name] eq "NULL" || $arrival > $mean - 150} continue
        set cost [expr {(abs($x - $cx) + abs($y - $cy)) / (40.0 * $dbu) + ($mean - $arrival) / 22.0}]
        if {$cost < $best_cost} { set best $candidate; set best_cost $cost }
      }
      if {$best eq ""} { utl::error FLW 980 "No trunk net of $port arrives 150 ps ahead of its mean for $prefix." }
      lassign $best name fx fy
      set feed [$block findNet $name]
      # The chain's length: from an estimate, then one relay at a time towards the mean.
      set counts {}
      set count 0
      while {1} {
        set chain_end [attn_relay_chain $block $relay_master $prefix $feed $count $fx $fy $cx $cy $core]
        [$root findITerm A] connect $chain_end
        estimate_parasitics -placement
        set value [attn_group_mean $nets]
        dict set counts $count $value
        [$root findITerm A] disconnect
        attn_remove_chain $block $prefix
        if {$count == 0} {
          set next [expr {max(1, int(round(($mean - $value) / 22.0)))}]
        } elseif {$value < $mean} {
          set next [expr {$count + 1}]
        } else {
          set next [expr {$count - 1}]
        }
        if {[dict exists $counts $next] || $next > 40} break
        set count $next
      }
      set best_count 0
      dict for {count value} $counts {
        if {abs($value - $mean) < abs([dict get $counts $best_count] - $mean)} { set best_count $count }
      }
      set chain_end [attn_relay_chain $block $relay_master $prefix $feed $best_count $fx $fy $cx $cy $core]
      [$root findITerm A] connect $chain_end
      estimate_parasitics -placement
      utl::info FLW 977 [format "Late leaves of %s, group %d: %d leaves at (%.1f, %.1f) um, %.1f ps to %.1f ps against the mean %.1f ps; fed from %s through %d relays." \
        $port $group_index [llength $group] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] $before \
        [attn_group_mean $nets] $mean [$feed getName] $best_count]
      incr group_index
    }
  }
  utl::info FLW 978 "Late leaf groups: $group_index."
  detailed_placement
  estimate_parasitics -placement
}

# LOCKUP LATCHES (flow/cts_latches.tcl): each lockup latch on the tree net whose falling edge comes nearest the
# registers' mean at both corners, once the mean is final.
if {[info exists ::env(CTS_LATCH_REACH)] && $::env(CTS_LATCH_REACH) > 0} {
  source $::env(FLOW_DIR)/cts_latches.tcl
  if {[catch {attn_hang_latches $::env(CTS_LATCH_REACH)} message]} {
    utl::warn FLW 874 "LOCKUP LATCHES stopped, the latches left where it stopped: $message"
  }
  detailed_placement
}

# TRUNK RULE
# The trunk (every clock net above the leaves) is routed at twice the spacing, which halves its coupling. Every
# routing layer of the kit allows rectangles only, so a wider wire could not turn, and the width stays default.
# CTS_TRUNK_NDR = 0 leaves the rule out: at the top, global route ended its 30 rounds with about 200 overflowed
# cells at the banks' pin edges, dropped the rule of one clock net there and started all 30 rounds again, twice.
if {[info exists ::env(CTS_TRUNK_NDR)] && !$::env(CTS_TRUNK_NDR)} {
  utl::info FLW 963 "Trunk rule left out."
} else {
if {[$block findNonDefaultRule CLK_2S] eq "NULL"} {
  create_ndr -name CLK_2S -spacing {M2:M7 *2}
}
set leaf_names [lmap leaf [attn_clock_leaves] { [lindex $leaf 0] getName }]
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[$net getName] in $leaf_names} continue
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  set from_port [expr {[llength [$net getBTerms]] > 0}]
  if {!$from_port && ($driver eq "" || ![string match clkbuf_* [$driver getName]])} continue
  # Only nets whose loads are all tree buffers are trunk.
  set all_buffers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkbuf_* [[$iterm getInst] getName]]} { set all_buffers 0 }
  }
  if {!$all_buffers} continue
  assign_ndr -ndr CLK_2S -net [$net getName]
  incr trunk
}
utl::info FLW 963 "Trunk rule CLK_2S on $trunk nets."
}

# TIMING AFTER THE TREE
# The SDC is read again with the tree built, so that the port budgets count from the registers' mean arrival.
if {[info exists ::env(CTS_REPORT_ONLY)] && $::env(CTS_REPORT_ONLY)} { return }
set ::clock_tree_built 1
set here [pwd]
cd $::env(ATTN_ROOT)
read_sdc $::env(ATTN_SDC)
cd $here
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
