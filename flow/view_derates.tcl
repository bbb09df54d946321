# BOUNDARY DERATES OF A TIMING VIEW
# write_timing_model takes every path at nominal delay and leaves the SDC's derates out, so each input's setup and
# hold constraints in a bank view were short of sign-off's 5% OCV by the derated share of the bank's own path
# (36.7 ps of setup at the median input, 43.2 ps at the worst). Sourced in a view session after the SDC and the
# parasitics are read, this measures each data input's worst setup and hold slack with the derates and without
# them, and writes the differences in ps (the kit's time unit), which flow/fold_view_derates.py adds to that pin's constraints.
#   set derate_file OUT/attn_bank_CORNER.derates ; source flow/view_derates.tcl
proc view_input_slacks {ports} {
  set result {}
  foreach port $ports {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    lappend result [get_name $port] $setup $hold
  }
  return $result
}

set data_inputs [lsort -unique [concat [get_ports {ctl_rst_n bc_* fill_valid fill_kv fill_addr* fill_last fill_data*}] \
  [get_ports {query_valid query_half query_data* query_tag* query_len* part_req part_release mbist_start scan_in*}]]]
if {[llength $data_inputs] == 0} { utl::error FLW 960 "No data inputs to measure." }
set derated [view_input_slacks $data_inputs]
unset_timing_derate
set nominal [view_input_slacks $data_inputs]

set file [open $derate_file.new w]
puts $file "# pin setup_delta_ps hold_delta_ps (written by flow/view_derates.tcl)"
set counted 0
set worst_setup 0.0
foreach {name setup hold} $derated {name2 setup0 hold0} $nominal {
  if {$name ne $name2} { utl::error FLW 961 "Input order changed between the two passes ($name, $name2)." }
  # An input with no path to a register (a constant under case analysis) has no slack and keeps its constraints.
  if {![string is double -strict $setup] || ![string is double -strict $setup0]
      || abs($setup) > 1e20 || abs($setup0) > 1e20} { continue }
  if {![string is double -strict $hold] || ![string is double -strict $hold0]
      || abs($hold) > 1e20 || abs($hold0) > 1e20} { continue }
  set setup_delta [expr {max(0.0, $setup0 - $setup)}]
  set hold_delta [expr {max(0.0, $hold0 - $hold)}]
  puts $file [format "%s %.3f %.3f" $name $setup_delta $hold_delta]
  set worst_setup [expr {max($worst_setup, $setup_delta)}]
  incr counted
}
close $file
if {$counted == 0} { utl::error FLW 962 "No input had a setup and hold slack to compare." }
file rename -force $derate_file.new $derate_file
utl::info FLW 963 "Derate shares of $counted inputs written to $derate_file (worst setup [format %.1f $worst_setup] ps)."
