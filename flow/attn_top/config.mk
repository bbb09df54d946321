export DESIGN_NAME     = attn_top
export DESIGN_NICKNAME = attn_top
export PLATFORM        = asap7

export ATTN_ROOT      ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR        = $(ATTN_ROOT)/flow
export PDK_VIEWS       = $(FLOW_HOME)/platforms/asap7
FLOW_BUILD            ?= $(ATTN_ROOT)/build/flow
BANK_VIEWS            ?= $(FLOW_BUILD)/attn_bank/abstract

# SOURCES
ATTN_RTL              ?= $(ATTN_ROOT)/rtl/attn_pkg.sv $(filter-out %/attn_pkg.sv,$(wildcard $(ATTN_ROOT)/rtl/*.sv))
export VERILOG_FILES   = $(ATTN_RTL)
export SDC_FILE        = $(ATTN_ROOT)/constraints/attn_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# MACROS
# The bank is read as the abstract and Liberty written from its placed database.
export ADDITIONAL_LEFS = $(PDK_VIEWS)/lef/fakeram7_256x256.lef $(BANK_VIEWS)/attn_bank.lef
# Synthesis also reads the bank's own macros, because slang checks the bank's sources even though the bank
# itself stays a black box.
export ADDITIONAL_LIBS = $(PDK_VIEWS)/lib/NLDM/fakeram7_256x256.lib $(BANK_VIEWS)/attn_bank_slow.lib \
  $(foreach m,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64,$(PDK_VIEWS)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS  = $(FLOW_BUILD)/attn_bank/results/asap7/attn_bank/eco/6_final.gds

# CORNERS
export CORNER          = WC
export CORNERS         = slow fast
# Placement and the stages after it time the bank with its edge views (flow/write_edge_views.tcl), which hold every
# bank input to an edge of 150 ps, so that repair buffers the top's nets into bank pins.
BANK_TIMING_VIEWS     ?= $(BANK_VIEWS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PDK_VIEWS)/lib/NLDM/fakeram7_256x256.lib $(BANK_TIMING_VIEWS)/attn_bank_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PDK_VIEWS)/lib/NLDM/fakeram7_256x256.lib $(BANK_TIMING_VIEWS)/attn_bank_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PDK_VIEWS)/lib/NLDM/fakeram7_256x256.lib $(BANK_VIEWS)/attn_bank_typical.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_memories.tcl

# FLOORPLAN
export DIE_AREA        = 0 0 344.034 435.24
export CORE_AREA       = 1.08 1.08 342.954 434.16
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/attn_top/macros.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export PDN_TCL         = $(FLOW_DIR)/attn_top/pdn.tcl
export POST_PDN_TCL    = $(FLOW_DIR)/attn_top/bumps.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/attn_top/channel_rows.tcl
export BUMP_PITCH      = 50
export BUMP_PAD        = 20
export IO_CONSTRAINTS  = $(FLOW_DIR)/attn_top/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# PLACEMENT
export PLACE_DENSITY   = 0.55
export IO_PLACER_H     = M4 M6
export IO_PLACER_V     = M7
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
# Repair puts repeaters on the long nets over the banks, up to 170 um from the nearest row.
export DETAIL_PLACEMENT_ARGS = -max_displacement {3200 640}
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/attn_top/south_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/attn_top/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supply_connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/supply_connect.tcl
export SCAN_CHAINS     = 32
export TNS_END_PERCENT = 100

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# The banks and the prefix SRAMs come off the clock net before the tree. Each SRAM then hangs beside its registers,
# and each bank where its own tree, as its view gives it, brings its registers to the top registers' mean
# (cts_post.tcl).
export PRE_CTS_TCL     = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL    = $(FLOW_DIR)/cts_post.tcl
export CTS_BLOCKS      = attn_bank
# Clock nets from a port to the first branching buffer are cut into segments of at most this length (um).
export CTS_TRUNK_STEP  = 30
# Leaf nets whose loads span more than this (um, half perimeter) are split.
export CTS_LEAF_SPAN   = 40
# Ungated leaves whose registers trail their clock's mean by more than this (ps) get a branch of their own, one
# for each group of such leaves within CTS_LATE_REACH (um) of one another.
export CTS_LATE_LEAF   = 25
export CTS_LATE_REACH  = 60
# Each lockup latch goes on the tree net within this reach (um), or within CTS_LATCH_FAR where none is within
# CTS_LATCH_GOOD (ps), whose falling edge at the latch comes nearest the mean; up to 1 + CTS_LATCH_TRIES
# candidates are timed for each latch (cts_latches.tcl).
export CTS_LATCH_REACH = 40
export CTS_LATCH_FAR   = 120
export CTS_LATCH_GOOD  = 25
export CTS_LATCH_TRIES = 6
# Once the clock nets are routed (flow/attn_top/latch_routed.tcl), a latch whose falling edge lies more than
# LATCH_GOOD_PS from the mean at SS, TT or FF, or whose clock pin's slew at SS is over LATCH_SLEW_PS, is hung again
# on the attach point nearest the mean, its wire counted at LATCH_PS_PER_UM.
export LATCH_GOOD_PS   = 25
export LATCH_SLEW_PS   = 50
export LATCH_PS_PER_UM = 0.2
# The clock nets are routed first, alone, after the tree (flow/clock_route.tcl), and with them every net that
# reaches a bank's input pin, directly or through buffers and inverters, over 40 um (half perimeter): the
# broadcasts from u_dispatch, u_fill and u_broadcast and the rest of the banks' inputs.
export CLOCK_ROUTE_FIRST_FROM = *
export CLOCK_ROUTE_FIRST_SPAN = 40
# hclk's registers are brought to clk's mean, since shift times the two together (see cts_post.tcl).
export CTS_ALIGN_CLOCKS = hclk:clk
# The trunk goes without the double-spacing rule (see cts_post.tcl).
export CTS_TRUNK_NDR   = 0
export ATTN_SDC        = $(ATTN_ROOT)/constraints/attn_top_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS        = -sink_clustering_enable -repair_clock_nets -balance_levels -apply_ndr none \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER = M4
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 5

# ROUTING AND REPORTS
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/attn_top/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/attn_top/global_route_post.tcl
# The clock nets were routed first and keep their guides; their wires go before the detailed route (see the file).
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/attn_top/detail_route_pre.tcl
# Global route may end congested; the detailed router then takes the rest. The nets of the worst 3% of slack
# keep their short routes in the overflow rounds: without that the router sent the broadcasts into banks 1 and 3
# round the congested spine (117 um apart, 380 um of guides over M2 to M7, 462 ps in one stage), and repair after
# global route could not recover them (-347 ps at u_bank1/query_data[174]).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion \
  -critical_nets_percentage 3
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/attn_top/final_report.tcl
export SKIP_REPORT_METRICS = 1
