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

proc attn_relay_chain {block master index source count sx sy bx by core} {
  set upstream $source
  for {set step 0} {$step < $count} {incr step} {
    set relay [odb::dbInst_create $block $master clkbuf_block_${index}_relay$step]
    set relay_net [odb::dbNet_create $block clknet_block_${index}_relay$step]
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

proc attn_remove_chain {block index} {
  for {set step 0} {[set relay [$block findInst clkbuf_block_${index}_relay$step]] ne "NULL"} {incr step} {
    [$relay findITerm A] disconnect
    [$relay findITerm Y] disconnect
    odb::dbInst_destroy $relay
    odb::dbNet_destroy [$block findNet clknet_block_${index}_relay$step]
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
        set chain_end [attn_relay_chain $block $buffer_master $index $net $count $sx $sy $bx $by $core]
        [$buffer findITerm A] connect $chain_end
        estimate_parasitics -placement
        set arrival [attn_arrival_ps "$inst_name/$pin_name"]
        [$buffer findITerm A] disconnect
        attn_remove_chain $block $index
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
    set best [attn_relay_chain $block $buffer_master $index $best $best_count $sx $sy $bx $by $core]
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

# TRUNK RULE
# The trunk (every clock net above the leaves) is routed at twice the spacing, which halves its coupling. Every
# routing layer of the kit allows rectangles only, so a wider wire could not turn, and the width stays default.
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
