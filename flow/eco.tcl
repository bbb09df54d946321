source $::env(VARS)

# SESSION
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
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
#   split CELL PIN...    one buffer of that cell in front of those loads of a net, to cut its load
#   move INSTANCE X Y    an instance moved to X Y in um, then legalized
#   fanout LIMIT CELL    every signal net with more loads than LIMIT: its farther half of loads behind one
#                        buffer of that cell, placed at their centre
set file [open $::env(ECO_FIXES)]
set lines [split [read $file] \n]
close $file
remove_fillers
global_route -start_incremental
set added {}
set index 0
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    hold {
      lassign $fields kind pin_name count
      for {set step 0} {$step < $count} {incr step} {
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 980 "No pin $pin_name." }
        set buffer [insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L -buffer_name eco_$index \
          -net_name eco_${index}_net]
        lappend added [[sta::sta_to_db_inst $buffer] getName]
        incr index
      }
    }
    split {
      set pins {}
      foreach pin_name [lrange $fields 2 end] {
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 980 "No pin $pin_name." }
        lappend pins $pin
      }
      set buffer [insert_buffer -load_pins $pins -buffer_cell [lindex $fields 1] -buffer_name eco_$index \
        -net_name eco_${index}_net]
      lappend added [[sta::sta_to_db_inst $buffer] getName]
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
        set buffer [insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name eco_$index -net_name eco_${index}_net]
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

# PLACEMENT
# Only the new buffers and the moved cells move: every other cell is held in place while they are legalized.
foreach inst [$block getInsts] {
  if {[$inst getName] ni $added && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getName] ni $added && [$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
}
global_connect

# ROUTING
# Rerouting only the nets near the edits stopped at DRT-1231 on an untouched pin (fill_data_q[41]/SE) even after
# every pin without an access point had lost its net's wires (2,605 nets in all). The global route is updated for
# the new nets, every signal wire is destroyed, and the detailed router routes the whole block again along the
# guides.
global_route -end_incremental
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
utl::info FLW 982 "ECO: $rerouted nets routed again."
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 981 "ECO: [llength $added] cells added or moved: $added"
write_db $::env(OUT_ODB)
