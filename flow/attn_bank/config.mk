export DESIGN_NAME     = attn_bank
export DESIGN_NICKNAME = attn_bank
export PLATFORM        = asap7

export ATTN_ROOT      ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR        = $(ATTN_ROOT)/flow
export PDK_VIEWS       = $(FLOW_HOME)/platforms/asap7

# SOURCES
# The bank's own files (designs/attn_bank.json), so that a change to the top's RTL leaves the bank's layout alone.
BANK_RTL_NAMES         = attn_pkg attn_bank bank_acc bank_ctrl bank_dot bank_partial bank_pv bank_query_store \
  bank_score bank_softmax bank_suffix_store clock_gate fp32_add fp32_mul fp_scale mbist_march pv_lane rf_64x64 \
  score_carry_save score_to_fp32 sram_256x128 sram_64x256
ATTN_RTL              ?= $(foreach name,$(BANK_RTL_NAMES),$(ATTN_ROOT)/rtl/$(name).sv)
export VERILOG_FILES   = $(ATTN_RTL)
export SDC_FILE        = $(ATTN_ROOT)/constraints/attn_bank_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# MACROS
BANK_MACROS            = fakeram_256x128 fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(BANK_MACROS),$(PDK_VIEWS)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(BANK_MACROS),$(PDK_VIEWS)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_memories.tcl

# FLOORPLAN
export DIE_AREA        = 0 0 167.022 166.86
export CORE_AREA       = 1.08 1.08 165.942 165.78
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/attn_bank/macros.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export PDN_TCL         = $(FLOW_DIR)/attn_bank/pdn.tcl
export IO_CONSTRAINTS  = $(FLOW_DIR)/attn_bank/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# PLACEMENT
export PLACE_DENSITY   = 0.55
export IO_PLACER_H     = M4
export IO_PLACER_V     = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supply_connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/supply_connect.tcl
export SCAN_CHAINS     = 8
export TNS_END_PERCENT = 100

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# CLOCK TREE
# BUFx12 throughout (LVT, the first Vt named), the root a BUFx24, levels balanced across the clock gates. The
# trunk rule and the macros' clock pins are set in the hooks; the tree takes no rule of its own.
export PRE_CTS_TCL     = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL    = $(FLOW_DIR)/cts_post.tcl
export ATTN_SDC        = $(ATTN_ROOT)/constraints/attn_bank_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS        = -sink_clustering_enable -repair_clock_nets -balance_levels -apply_ndr none \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER = M4
# Hold inside a block reads a few ps worse in flat timing than alone, so the block keeps 8 ps. The input ports
# take 20 ps from the flow SDC (attn_bank_flow.sdc, PORT HOLD MARGIN).
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 5

# ROUTING AND REPORTS
export SKIP_REPORT_METRICS = 1
