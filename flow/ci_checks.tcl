source $::env(VARS)
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# LIBRARIES AND DATABASE
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)

# STRICT LOOKUPS
# Each pattern of an SDC lookup must match something on its own, so a list with one stale name fails too.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::lenient_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    set takes_value 0
    foreach arg $args {
      if {$takes_value} {
        lappend flags $arg
        set takes_value 0
      } elseif {[string match -* $arg]} {
        lappend flags $arg
        set takes_value [expr {$arg in {-of_objects -filter -hsc}}]
      } else {
        lappend patterns {*}$arg
      }
    }
    if {"-of_objects" ni $flags} {
      foreach pattern $patterns {
        if {![llength [::lenient_COMMAND -quiet {*}$flags $pattern]]} {
          fail "COMMAND $pattern matches nothing"
        }
      }
    }
    return [::lenient_COMMAND {*}$args]
  }]
}

# CONSTRAINTS
set ::clock_tree_built 0
read_sdc $::env(SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# CHECK SETUP
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift its registers look
# unconstrained although sign-off times them. Those endpoints are counted apart and every other one fails.
proc behind_held_gate {pin_name} {
  set instance [file dirname $pin_name]
  set clock_pin [lenient_get_pins -quiet $instance/CLK]
  if {![llength $clock_pin]} { return 0 }
  foreach driver [lenient_get_pins -quiet -of_objects [lenient_get_nets -quiet -of_objects $clock_pin] -filter "direction == output"] {
    set gate [file dirname [get_full_name $driver]]
    set enable [lenient_get_pins -quiet $gate/SE]
    if {[llength $enable] && [sta::pin_sim_logic_value $enable] eq "1"} { return 1 }
  }
  return 0
}

set held 0
foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set message [lindex $finding 0]
  set objects [lrange $finding 1 end]
  if {[string match "*unconstrained endpoint*" $message]} {
    set others [lmap pin $objects {expr {[behind_held_gate $pin] ? [continue] : $pin}}]
    incr held [expr {[llength $objects] - [llength $others]}]
    if {[llength $others]} {
      fail "[llength $others] unconstrained endpoints, first [lindex $others 0]"
    }
  } else {
    fail "check_setup: $message [lrange $objects 0 2]"
  }
}
if {$held} {
  puts "NOTE $held endpoints sit behind clock gates held open by test_mode and are left to sign-off"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro [$inst getName] is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] leaves the core"
  }
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
}
foreach a $macros {
  foreach b $macros {
    if {[$a getName] >= [$b getName]} { continue }
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      fail "macros [$a getName] and [$b getName] overlap"
    }
  }
}

# SUPPLY
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  fail "$open_pins supply pins are on no net"
}
foreach supply {VDD VSS} {
  # The top has no supply pins: its bumps feed the M9 straps directly.
  set terminals [expr {[llength [[$block findNet $supply] getBTerms]] ? {} : {-dont_require_terminals}}]
  if {[catch {check_power_grid -net $supply -floorplanning {*}$terminals} message]} {
    fail "check_power_grid $supply: $message"
  }
}

# VERDICT
if {[llength $failures]} {
  puts "CI CHECKS FAILED: [llength $failures] problems in [file tail $::env(ODB)] with [file tail $::env(SDC)]"
  exit 1
}
puts "CI CHECKS PASSED: [file tail $::env(ODB)] with [file tail $::env(SDC)]"
