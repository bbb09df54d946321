source $::env(VARS)

# TIMING VIEW
# Each corner gets a session of its own, because with several loaded every view takes the slow clock-to-output.
# The SDC sets no port drivers, because write_timing_model would add the driver to every arc. The routed views'
# input constraints then take the derated share of the bank's paths (view_derates.tcl), which the writer leaves out.
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(SET_RC_TCL)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  set routed 1
} else {
  set ::clock_tree_built 0
  read_sdc $::env(SDC)
  estimate_parasitics -placement
  set routed 0
}
file mkdir $::env(OUT)
set lib_file $::env(OUT)/attn_bank_$corner.lib.new
write_timing_model -library_name attn_bank_$corner $lib_file
if {$routed} {
  set derate_file $::env(OUT)/attn_bank_$corner.derates
  source [file dirname [info script]]/view_derates.tcl
  exec python3 [file dirname [info script]]/fold_view_derates.py $derate_file $lib_file $lib_file >@ stdout
}

# A view from the placed bank, which CI uses for the early top checks, would take the wire delay of the
# unbuffered clk net (2.3 to 4.4 ns) as its clock tree path, so the path is set to zero there.
if {!$routed} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set count [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.]+} $text {\10.0\20.0} text]
  if {$count != 2} { utl::error FLW 951 "Expected two clock tree paths in $lib_file, found $count." }
  set file [open $lib_file w]
  puts -nonewline $file $text
  close $file
}

if {$corner eq "slow"} {
  # ABSTRACT
  # The bank routes on M1 to M6 everywhere except in the M6 bus bands, which stay open for the top. The
  # abstract writer blocks every occupied layer whole, so its M6 blockage is cut back to the space between the
  # bands afterwards.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set m6 [[[ord::get_db] getTech] findLayer M6]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} { lappend bands [list [$box yMin] [$box yMax]] }
  }
  set lef $::env(OUT)/attn_bank.lef.new
  write_abstract_lef -bloat_occupied_layers $lef

  set x1 [expr {[$die xMax] / double($dbu)}]
  set from [expr {[$die yMin] / double($dbu)}]
  set rects {}
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band low high
    lappend rects [format "     RECT  0 %.3f %.3f %.3f ;" $from $x1 [expr {$low / double($dbu)}]]
    set from [expr {$high / double($dbu)}]
  }
  lappend rects [format "     RECT  0 %.3f %.3f %.3f ;" $from $x1 [expr {[$die yMax] / double($dbu)}]]
  set file [open $lef]
  set text [read $file]
  close $file
  # The writer's bloated blockages end at the outermost shape, 0.37 um short of the bank's top edge, which left
  # a strip open on M1 to M5 for the top's router. Every full-width blockage runs to the edge.
  set y1 [expr {[$die yMax] / double($dbu)}]
  regsub -all [format {(RECT  0 0 %.3f )[0-9.]+( ;)} $x1] $text [format {\1%.3f\2} $y1] text
  set obs [string first "  OBS" $text]
  set m6_start [string first "    LAYER M6 ;" $text $obs]
  if {$obs < 0 || $m6_start < 0} { utl::error FLW 950 "The abstract has no M6 blockage to cut back." }
  regexp -start $m6_start -indices {    LAYER M6 ;\n(     RECT [^\n]*\n)+} $text span
  set text [string replace $text {*}$span "    LAYER M6 ;\n[join $rects \n]\n"]
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
}

# A view replaces the old one only when its content changed, so that the top's flow does not start again for a
# view that was merely written again.
foreach new [glob -nocomplain $::env(OUT)/*.new] {
  set old [file rootname $new]
  set same 0
  if {[file exists $old]} {
    set a [open $old]
    set b [open $new]
    set same [expr {[read $a] eq [read $b]}]
    close $a
    close $b
  }
  if {$same} { file delete $new } else { file rename -force $new $old }
}
