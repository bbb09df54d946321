# THE BANK'S TIMING VIEWS AT AN INPUT EDGE, FOR THE TOP'S LAYOUT
# The views written by write_abstract.tcl are taken at an ideal input edge and carry no limit on their inputs, so
# nothing that times the top with them sees the edge a top net brings to a bank pin (an earlier top's broadcast nets
# reached bank pins with up to 1.22 ns at SS). The top's placement, tree, route and ECO rounds read these views
# instead: the slow view's setup and hold constraints are taken with an edge of EDGE_PS on every data input, and
# make then gives each input pin of both views max_transition EDGE_PS (flow/limit_view_inputs.py), so that the top's
# repairs hold those nets to it. The fast view stays at an ideal edge, which is the pessimistic side for hold.
# Sign-off and the hand-off read the views of write_abstract.tcl, with a limit of their own.
#   ABSTRACT_CORNER=slow|fast VARS=<bank vars.tcl> ODB=<bank 6_final.odb> SPEF=<bank 6_final.spef> EDGE_PS=150 \
#     OUT=<folder> openroad -no_init -exit flow/write_edge_views.tcl   (writes OUT/attn_bank_CORNER_model.lib)
# One corner a session: with several loaded, every view takes the slow clock-to-output.
source $::env(VARS)
set corner $::env(ABSTRACT_CORNER)
set edge $::env(EDGE_PS)
if {$corner ni {slow fast}} { utl::error FLW 880 "Edge views are written at slow or fast, not $corner." }
if {![string is double -strict $edge] || $edge <= 0} { utl::error FLW 881 "EDGE_PS must be a positive number of ps." }
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(ODB)
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
set here [pwd]
cd $::env(ATTN_ROOT)
read_sdc constraints/attn_bank_views.sdc
cd $here
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
if {$corner eq "slow"} {
  set_input_transition $edge [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
}
file mkdir $::env(OUT)
set lib_file $::env(OUT)/attn_bank_${corner}_model.lib
write_timing_model -library_name attn_bank_${corner}_edge$edge $lib_file
set derate_file $::env(OUT)/attn_bank_${corner}.derates
source [file join $::env(ATTN_ROOT) flow/view_derates.tcl]
exec python3 [file join $::env(ATTN_ROOT) flow/fold_view_derates.py] $derate_file $lib_file $lib_file >@ stdout
utl::info FLW 884 "Wrote $lib_file[expr {$corner eq "slow" ? ", its constraints at an input edge of $edge ps" : ""}]."
