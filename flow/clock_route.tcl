# CLOCK NETS ROUTED FIRST
# Global route's overflow rounds send clock nets round the congested spine as they do signal nets, so a tree that
# the tree stage balanced comes apart at global route (design review row 23). The global router keeps a net's
# route, and counts it as taken capacity, only where the net already has detailed wires. So, after the tree stage:
# the clock nets alone are globally routed on an empty grid and then detail-routed, and the database is written
# with their wires. The flow's global route then skips them and routes the signal nets round them; the detailed
# route stage removes the clock wires first and routes them again along the guides kept here
# (attn_top/detail_route_pre.tcl), so that the router's pin access is its own for every net.
# env: VARS, ODB (in), OUT (out), NUM_CORES
source $::env(VARS)
read_db $::env(ODB)
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/attn_top/route_layers.tcl
set block [ord::get_db_block]

set names {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] ne "NULL"} { utl::error FLW 886 "Clock net [$net getName] is routed already." }
  lappend names [$net getName]
}
if {![llength $names]} { utl::error FLW 887 "No clock net to route." }
utl::info FLW 885 "Clock nets routed first: [llength $names]."

# BROADCASTS
# With CLOCK_ROUTE_FIRST_FROM (instance name patterns), the nets from those registers' outputs through buffers and
# inverters to bank pins are routed first as well, longer than CLOCK_ROUTE_FIRST_SPAN um (half perimeter): the
# broadcasts into the banks, which global route otherwise sends round the spine (design review row 26). Each gets the property attn_routed_first, so that the detailed route stage treats it as it treats the
# clock nets.
set data_names {}
if {[info exists ::env(CLOCK_ROUTE_FIRST_FROM)] && $::env(CLOCK_ROUTE_FIRST_FROM) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set span_limit [expr {$::env(CLOCK_ROUTE_FIRST_SPAN) * $dbu}]
  set frontier {}
  foreach inst [$block getInsts] {
    set match 0
    foreach pattern $::env(CLOCK_ROUTE_FIRST_FROM) { if {[string match $pattern [$inst getName]]} { set match 1 } }
    if {!$match} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
    }
  }
  set seen [dict create]
  set reach [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] $net
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$inst getMaster] getName] eq "attn_bank"} { dict set reach [$net getName] 1; continue }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set frontier $next
  }
  # A net counts when a bank pin lies downstream of it through buffers and inverters.
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name net} $seen {
      if {[dict exists $reach $name]} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        if {![regexp {^(BUF|INV|HB)} [[[$load getInst] getMaster] getName]]} continue
        foreach out [[$load getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [dict exists $reach [[$out getNet] getName]]} {
            dict set reach $name 1
            set changed 1
          }
        }
      }
    }
  }
  foreach name [dict keys $reach] {
    set net [$block findNet $name]
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} continue
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span < $span_limit} continue
    lappend data_names $name
    odb::dbBoolProperty_create $net attn_routed_first 1
  }
  utl::info FLW 873 "Broadcast nets routed first: [llength $data_names] of [dict size $reach] that reach a bank pin."
}
set names [concat $names $data_names]
# set_nets_to_route looks the names up as patterns, which misses names with escaped brackets; the nets go in
# directly.
foreach name $names { grt::add_net_to_route [$block findNet $name] }
global_route -congestion_iterations 30 -verbose -allow_congestion

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -droute_end_iter 30 -verbose 1 -output_drc [file rootname $::env(OUT)]_clock_drc.rpt

# Every listed net must come out with wires and guides, and no other net with wires.
set unrouted {}
set others 0
set listed_names [dict create]
foreach name $names { dict set listed_names $name 1 }
foreach net [$block getNets] {
  set listed [dict exists $listed_names [$net getName]]
  if {$listed && ([$net getWire] eq "NULL" || ![llength [$net getGuides]])} { lappend unrouted [$net getName] }
  if {!$listed && [$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} { incr others }
}
if {[llength $unrouted]} { utl::error FLW 871 "Clock nets without wires or guides: [lrange $unrouted 0 9]" }
if {$others} { utl::error FLW 871 "$others nets other than the clock nets have wires." }
utl::info FLW 870 "Clock nets routed: [llength $names], [detailed_route_num_drvs] markers left for the full route."
write_db $::env(OUT)
