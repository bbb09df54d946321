set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
file mkdir $::env(OUT)
set report $::env(OUT)/${level}_${mode}_${corner}.rpt
set summary $::env(OUT)/${level}_${mode}_${corner}.summary
close [open $report w]

proc say {line} {
  global report
  puts $line
  set file [open $report a]
  puts $file $line
  close $file
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# LIBERTY
# The flat view reads the standard cells of all three Vts and the macros of both levels, never the bank's
# timing model. Each level alone reads its own list, which for the top includes that model.
source $::env(BANK_VARS)
set bank_libs $::env([string toupper $corner]_LIB_FILES)
source $::env(VARS)
set top_libs $::env([string toupper $corner]_LIB_FILES)
switch $level {
  flat {
    set libs [lsearch -all -inline -not [lsort -unique [concat $bank_libs $top_libs]] *attn_bank*]
  }
  attn_top {
    set libs $top_libs
  }
  attn_bank {
    set libs $bank_libs
  }
}
foreach lib $libs {
  read_liberty $lib
}

# NETLISTS AND PARASITICS
if {$level ne "attn_top"} { read_verilog $::env(BANK_NETLIST) }
if {$level ne "attn_bank"} { read_verilog $::env(TOP_NETLIST) }
link_design [expr {$level eq "flat" ? "attn_top" : $level}]

# Every name in a SPEF must resolve, or the nets it misses are timed without wires. Flat, the bank's names
# resolve under each instance, u_bank0/u_pv/... and so on.
proc read_parasitics {args} {
  global unresolved
  sta::redirect_string_begin
  read_spef {*}$args
  set log [sta::redirect_string_end]
  set misses [regexp -all -line {^Warning.* not found\.$} $log]
  incr unresolved $misses
  if {$misses} {
    puts "$misses names not found in [lindex $args end] [lrange $args 0 end-1]"
    puts [join [lrange [split $log \n] 0 4] \n]
  }
}

set unresolved 0
if {$level eq "attn_bank"} {
  read_parasitics $::env(BANK_SPEF)
} else {
  read_parasitics $::env(TOP_SPEF)
}
set banks {}
if {$level eq "flat"} {
  set banks [lsort [lmap bank [get_cells -filter "ref_name == attn_bank" *] {get_full_name $bank}]]
  foreach bank $banks {
    read_parasitics -path $bank $::env(BANK_SPEF)
  }
}

# CONSTRAINTS
# Port budgets are set against the mean clock arrival, which needs the propagated tree. In the flat view
# that mean is taken over the registers of both levels. CLOCKS=ideal times a database without a tree.
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated

# PORT BUDGETS' REFERENCE
# The SDC counts each port budget from the register nearest its clock's mean arrival (at_mean_arrival, which the
# SDC sources from sign-off's helpers). Sign-off's top run, and the top alone here, leave hardened blocks out of
# that mean, so the top's reference is one of its own registers. Flat, every register inside the banks would join
# the mean and move the reference: at fast, in func, to a bank register 99 ps ahead of the top's registers, which
# read as 599 hold misses at the top's input ports that the top's budgets do not have. The top-alone session of
# each mode and corner records the register that each call chose (OUT/attn_top_MODE_CORNER.reference), and the
# flat session replays them call by call, so that flat timing holds the ports to the top's own budgets and adds
# only what the banks' insides change. The flat session fails without the record or on a call it does not match.
set reference_file $::env(OUT)/attn_top_${mode}_${corner}.reference
set ::reference_calls {}
set ::reference_index 0
if {$level eq "flat"} {
  if {![file exists $reference_file]} {
    say "FAILED: no $reference_file; run the attn_top session of $mode $corner first"
    exit 1
  }
  set file [open $reference_file]
  foreach line [split [string trim [read $file]] \n] { lappend ::reference_calls [split $line] }
  close $file
  if {![llength $::reference_calls]} {
    say "FAILED: $reference_file names no reference register"
    exit 1
  }
}
proc replace_at_mean_arrival {command code result op} {
  if {[file normalize [lindex $command end]] ne "/opt/signoff/sdc.tcl"} return
  if {[info commands ::signoff_at_mean_arrival] ne ""} { rename ::signoff_at_mean_arrival "" }
  rename ::at_mean_arrival ::signoff_at_mean_arrival
  if {$::level eq "attn_top"} {
    proc ::at_mean_arrival {clock} {
      set words [::signoff_at_mean_arrival $clock]
      set at [lsearch -exact $words -reference_pin]
      set pin [expr {$at < 0 ? "none" : [get_full_name [lindex $words $at+1]]}]
      lappend ::reference_calls [list $clock $pin]
      return $words
    }
  } elseif {$::level eq "flat"} {
    proc ::at_mean_arrival {clock} {
      lassign [lindex $::reference_calls $::reference_index] recorded pin
      incr ::reference_index
      if {$recorded ne $clock} {
        error "call $::reference_index of at_mean_arrival is for $clock, the top's record names '$recorded'"
      }
      if {$pin eq "none"} { return [list -clock $clock] }
      return [list -clock $clock -reference_pin [get_pins $pin]]
    }
  } else {
    rename ::signoff_at_mean_arrival ::at_mean_arrival
  }
}
trace add execution source leave replace_at_mean_arrival
if {[catch {read_sdc constraints/[expr {$level eq "attn_bank" ? "attn_bank" : "attn_top"}]_$mode.sdc} message]} {
  say "FAILED: reading the SDC: $message"
  exit 1
}
trace remove execution source leave replace_at_mean_arrival
if {$level eq "attn_top"} {
  set file [open $reference_file w]
  foreach call $::reference_calls { puts $file [join $call] }
  close $file
}
if {$level eq "flat" && $::reference_index != [llength $::reference_calls]} {
  say "FAILED: the SDC made $::reference_index calls of at_mean_arrival, the top's record [llength $::reference_calls]"
  exit 1
}
foreach call $::reference_calls { say "port budgets of [lindex $call 0] count from [lindex $call 1]" }
if {$propagated} { set_propagated_clock [all_clocks] }

# The top cuts setup to the banks' scan_in pins in func and mbist. Flat, those are hierarchical pins and no
# endpoints, so the cut is made through them instead.
if {$level eq "flat" && $mode ne "shift"} {
  set_false_path -setup -through [get_pins -of_objects [get_cells $banks] -filter "name =~ scan_in*"]
}

say "$level timing, mode $mode, corner $corner, $::env(CLOCKS) clocks"
if {$level ne "attn_top"} { say "bank netlist $::env(BANK_NETLIST), parasitics $::env(BANK_SPEF)" }
if {$level ne "attn_bank"} { say "top netlist $::env(TOP_NETLIST), parasitics $::env(TOP_SPEF)" }
set instances [llength [get_cells -hierarchical -filter "ref_name != attn_bank" *]]
say "instances: $instances"

report_parasitic_annotation >> $report
say "SPEF names not found: $unresolved"

# TOTALS
set totals {}
foreach {check side} {setup max hold min} {
  set worst [ps [sta::worst_slack_cmd $side]]
  set total [ps [sta::total_negative_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  dict set totals $check [list $worst $total $count]
  say [format "%-5s worst slack %8s ps  TNS %10s ps  violating endpoints %d" $check $worst $total $count]
}

# SLEW
# Slew against each pin's Liberty limit. The banks' views carry no limit on their inputs, so neither the top's
# flow nor its sign-off sees the edge that a top net brings to a bank pin; flat, that edge reaches the bank's first
# cells, whose limits do apply.
set slew_count [sta::max_slew_violation_count]
say [format "slew  %d pins over their limit" $slew_count]
if {$slew_count} {
  report_check_types -max_slew -violators -digits 1 >> $report
}

# WORST PATHS
# The tenth worst slack over all path groups bounds the end report, so that it lists the ten worst paths of the
# design rather than ten of every group.
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    say "no constrained $check paths"
    continue
  }
  set slacks [lsort -real [lmap end $ends {get_property $end slack}]]
  set tenth [lindex $slacks [expr {min(9, [llength $slacks] - 1)}]]
  say "\n$check: ten worst paths"
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -slack_max [expr {$tenth + 0.05}] -format end -digits 1 >> $report
  say "$check: worst path"
  report_checks -path_delay $side -slack_max [expr {[lindex $slacks 0] + 0.05}] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
}

# PATHS BY PLACE
# Every bank port is registered on both sides, so a path that starts in one level and ends in the other passes
# a bank pin. Each endpoint is placed by its worst path.
proc place_of {pin} {
  global banks
  set name [get_full_name $pin]
  foreach bank $banks {
    if {[string first $bank/ $name] == 0} { return $bank }
  }
  return top
}

if {$level eq "flat"} {
  say "\npaths by place (worst path of each endpoint)"
  set places {}
  foreach {check side} {setup max hold min} {
    set worst [dict create]
    set total [dict create]
    set count [dict create]
    set example [dict create]
    foreach place [concat crossing $banks top] {
      dict set worst $place ""
      dict set total $place 0.0
      dict set count $place 0
    }
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      set from [get_property $end startpoint]
      set to [get_property $end endpoint]
      set place [place_of $to]
      if {[place_of $from] ne $place} { set place crossing }
      set slack [get_property $end slack]
      if {![string is double -strict $slack]} { continue }
      if {[dict get $worst $place] eq "" || $slack < [dict get $worst $place]} {
        dict set worst $place $slack
        dict set example $place [list $from $to]
      }
      if {$slack < 0} {
        dict set total $place [expr {[dict get $total $place] + $slack}]
        dict incr count $place
      }
    }
    foreach place [concat crossing $banks top] {
      set slack [dict get $worst $place]
      say [format "%-9s %-5s worst slack %8s ps  TNS %10.1f ps  violating endpoints %d" $place $check \
        [expr {$slack eq "" ? "none" : [format %.1f $slack]}] [dict get $total $place] [dict get $count $place]]
    }
    dict set places $check [dict get $worst crossing]
    if {[dict exists $example crossing]} {
      lassign [dict get $example crossing] from to
      say "\n$check: worst path across a bank boundary"
      report_checks -path_delay $side -from $from -to $to -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 >> $report
    }
  }
}

# SUMMARY
lassign [dict get $totals setup] setup_worst setup_total setup_count
lassign [dict get $totals hold] hold_worst hold_total hold_count
set line [format "%-9s %-5s %-4s setup %8s ps TNS %10s ps (%d) | hold %8s ps TNS %10s ps (%d) | slew %d" $level \
  $mode $corner $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count $slew_count]
if {$level eq "flat"} {
  foreach check {setup hold} {
    set slack [dict get $places $check]
    if {$slack ne ""} { set slack [format %.1f $slack] }
    append line " | crossing $check $slack"
  }
}
say "\n$line"
set file [open $summary w]
puts $file $line
close $file

if {$unresolved} {
  say "FAILED: $unresolved SPEF names not found"
  exit 1
}
if {$level eq "flat" && ($setup_worst < 0 || $hold_worst < 0 || $slew_count > 0)} {
  say "FLAT TIMING FAILED: $mode $corner"
  exit 1
}
