ATTN_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(ATTN_ROOT)/build/flow
FLOW_HOME  ?= /opt/orfs/flow
FLOW_CORES ?= 8

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS's own makefile is not safe in parallel (a stage's .sdc goes missing), so it runs alone under make -j.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS_BANK = $(ORFS) DESIGN_CONFIG=$(ATTN_ROOT)/flow/attn_bank/config.mk WORK_HOME=$(FLOW_BUILD)/attn_bank
ORFS_TOP  = $(ORFS) DESIGN_CONFIG=$(ATTN_ROOT)/flow/attn_top/config.mk WORK_HOME=$(FLOW_BUILD)/attn_top \
  FLOW_BUILD=$(FLOW_BUILD) BANK_TIMING_VIEWS=$(FLOW_BUILD)/attn_bank/abstract_edge

BANK_RESULTS = $(FLOW_BUILD)/attn_bank/results/asap7/attn_bank/base
BANK_VARS    = $(FLOW_BUILD)/attn_bank/objects/asap7/attn_bank/base/vars.tcl
BANK_GP      = $(BANK_RESULTS)/3_3_place_gp.odb
BANK_PLACED  = $(BANK_RESULTS)/3_6_place_repair_timing.odb
BANK_ECO     = $(FLOW_BUILD)/attn_bank/results/asap7/attn_bank/eco
BANK_DONE    = $(BANK_ECO)
BANK_FINAL   = $(BANK_DONE)/6_final.odb
BANK_VIEWS   = $(FLOW_BUILD)/attn_bank/abstract
BANK_EARLY_VIEWS = $(FLOW_BUILD)/attn_bank/abstract_placed
TOP_RESULTS  = $(FLOW_BUILD)/attn_top/results/asap7/attn_top/base
TOP_VARS     = $(FLOW_BUILD)/attn_top/objects/asap7/attn_top/base/vars.tcl
TOP_PLACED   = $(TOP_RESULTS)/3_6_place_repair_timing.odb
TOP_ECO      = $(FLOW_BUILD)/attn_top/results/asap7/attn_top/eco
TOP_DONE     = $(TOP_ECO)
TOP_FINAL    = $(TOP_DONE)/6_final.odb

# $(call openroad,environment,script)
openroad = cd $(ATTN_ROOT) && $(1) openroad -no_init -exit flow/$(2)

# CONTENT STAMPS
# The stages after placement (the bank's ECO, the top's tree, route, finish and ECO rounds) are not ORFS's own
# targets with dates, so each runs under a stamp (flow/stamp.sh): it is made again when its command's settings,
# the tools, its input database or one of the files it reads changed in content, and kept otherwise.
STAMP     = sh $(ATTN_ROOT)/flow/stamp.sh
STAMPS    = $(FLOW_BUILD)/stamps
STAMP_KEY := cores=$(FLOW_CORES) dont_use=$(FLOW_DONT_USE) orfs=$(FLOW_HOME) \
  openroad=$(shell openroad -version 2>/dev/null) orfs_commit=$(shell git -C $(FLOW_HOME) rev-parse HEAD 2>/dev/null)
# What the top's ORFS stages read besides their input database: its configuration, its own scripts, the hook
# scripts, the constraints and the bank's views.
FLOW_HOOKS = $(addprefix $(ATTN_ROOT)/flow/,cts_pre.tcl cts_post.tcl cts_latches.tcl post_global_place.tcl supply_connect.tcl \
  scan_swap.tcl scan_stitch.tcl scan_map.tcl macro_align.tcl synth_memories.tcl)
TOP_STAGE_FILES = $(ATTN_ROOT)/flow/attn_top/config.mk $(sort $(wildcard $(ATTN_ROOT)/flow/attn_top/*.tcl)) \
  $(FLOW_HOOKS) $(sort $(wildcard $(ATTN_ROOT)/constraints/*.sdc)) \
  $(addprefix $(BANK_VIEWS)/,attn_bank.lef attn_bank_slow.lib attn_bank_typical.lib attn_bank_fast.lib) \
  $(addprefix $(FLOW_BUILD)/attn_bank/abstract_edge/,attn_bank_slow.lib attn_bank_fast.lib)
# The tree stage reads none of the hooks of the clock route, route and finish stages, nor route the hooks of
# finish, so an edit of those leaves the earlier stages in place.
TOP_ROUTE_HOOKS = $(addprefix $(ATTN_ROOT)/flow/attn_top/,global_route.tcl global_route_post.tcl grt_repair.tcl \
  detail_route_pre.tcl)
TOP_FINISH_HOOKS = $(ATTN_ROOT)/flow/attn_top/final_report.tcl
TOP_CLOCK_ROUTE_HOOKS = $(ATTN_ROOT)/flow/attn_top/latch_routed.tcl
TOP_CTS_FILES   = $(filter-out $(TOP_CLOCK_ROUTE_HOOKS) $(TOP_ROUTE_HOOKS) $(TOP_FINISH_HOOKS),$(TOP_STAGE_FILES))
TOP_ROUTE_FILES = $(filter-out $(TOP_FINISH_HOOKS),$(TOP_STAGE_FILES))
ECO_FILES = $(ATTN_ROOT)/flow/eco.tcl $(sort $(wildcard $(ATTN_ROOT)/constraints/*.sdc))
# The bank's ECO reads the bank's constraints alone, so that an edit of the top's leaves the bank in place.
BANK_ECO_FILES = $(ATTN_ROOT)/flow/eco.tcl $(sort $(wildcard $(ATTN_ROOT)/constraints/attn_bank_*.sdc))
# $(call staged,name,output,inputs,command): the command in single quotes, run by sh -c
staged = $(STAMP) make $(STAMPS)/$(1) $(2) "$(STAMP_KEY)" $(3) -- sh -c $(4)

.PHONY: flow-bank-synth flow-bank-floorplan flow-bank-gp flow-bank-place flow-bank-cts flow-bank-route \
        flow-bank-final flow-bank-eco flow-bank-early-views flow-bank-abstract flow-bank-edge-views flow-bank-signoff-views flow-top-signoff-db flow-top-synth flow-top-place flow-top-cts flow-top-route flow-top-final flow-top-eco \
        ci-flow flow-check power-sources-check clock-check flow-images flow-clean

# BANK
flow-bank-synth:
	$(ORFS_BANK) synth

flow-bank-floorplan: flow-bank-synth
	$(ORFS_BANK) floorplan

flow-bank-gp: flow-bank-floorplan
	$(ORFS_BANK) $(BANK_GP) vars

flow-bank-place: flow-bank-gp
	$(ORFS_BANK) place place_repair_timing
	$(call openroad,VARS=$(BANK_VARS) ODB=$(BANK_PLACED) SDC=constraints/attn_bank_func.sdc,report_place.tcl) \
	  | tee $(FLOW_BUILD)/attn_bank/place_report.txt

flow-bank-cts: flow-bank-place
	$(ORFS_BANK) cts

flow-bank-route: flow-bank-cts
	$(ORFS_BANK) route

flow-bank-final: flow-bank-route
	$(ORFS_BANK) finish

# ECO
# The misses that sign-off found on the routed bank (flow/attn_bank/eco.txt) are fixed on the routed database, in
# a variant of its own (eco), whose final report and GDS the flow then writes. Everything after it, the views and
# sign-off included, reads that variant.
flow-bank-eco: flow-bank-final
	mkdir -p $(BANK_ECO)
	$(call staged,bank_eco,$(BANK_ECO)/6_final.gds,$(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.sdc \
	  $(ATTN_ROOT)/flow/attn_bank/eco.txt $(BANK_ECO_FILES) $(ATTN_ROOT)/flow/attn_bank/config.mk,'\
	  $(call openroad,NUM_CORES=$(FLOW_CORES) VARS=$(BANK_VARS) ODB=$(BANK_RESULTS)/6_final.odb \
	    ECO_FIXES=flow/attn_bank/eco.txt OUT_ODB=$(BANK_ECO)/6_1_fill.odb,eco.tcl) \
	  && cp $(BANK_RESULTS)/6_final.sdc $(BANK_ECO)/6_1_fill.sdc \
	  && cp $(BANK_RESULTS)/6_final.sdc $(BANK_ECO)/6_final.sdc \
	  && $(ORFS_BANK) FLOW_VARIANT=eco do-6_report do-gds')

# Each corner's view is written in a session of its own, from the routed bank or, for CI's early top checks,
# from the placed one.
flow-bank-early-views: flow-bank-place
	for corner in slow typical fast; do \
	  $(call openroad,ABSTRACT_CORNER=$$corner VARS=$(BANK_VARS) ODB=$(BANK_PLACED) \
	    SDC=constraints/attn_bank_views.sdc OUT=$(BANK_EARLY_VIEWS),write_abstract.tcl) || exit 1; \
	done

flow-bank-abstract: flow-bank-eco
	for corner in slow typical fast; do \
	  $(call openroad,ABSTRACT_CORNER=$$corner VARS=$(BANK_VARS) ODB=$(BANK_FINAL) SPEF=$(BANK_DONE)/6_final.spef \
	    SDC=constraints/attn_bank_views.sdc OUT=$(BANK_VIEWS),write_abstract.tcl) || exit 1; \
	done

# The bank's views at an input edge, which the top's placement and every stage after it read (flow/write_edge_views.tcl).
BANK_EDGE_VIEWS = $(FLOW_BUILD)/attn_bank/abstract_edge
BANK_EDGE_PS    = 150
flow-bank-edge-views: flow-bank-eco
	$(STAMP) make $(STAMPS)/bank_edge_views $(BANK_EDGE_VIEWS)/attn_bank_fast.lib "$(STAMP_KEY) edge=$(BANK_EDGE_PS)" \
	  $(BANK_FINAL) $(BANK_DONE)/6_final.spef $(ATTN_ROOT)/flow/write_edge_views.tcl \
	  $(ATTN_ROOT)/flow/limit_view_inputs.py $(ATTN_ROOT)/flow/view_derates.tcl $(ATTN_ROOT)/flow/fold_view_derates.py \
	  $(ATTN_ROOT)/constraints/attn_bank_views.sdc $(ATTN_ROOT)/constraints/attn_bank_common.sdc -- sh -c '\
	  for corner in slow fast; do \
	    $(call openroad,ABSTRACT_CORNER=$$corner VARS=$(BANK_VARS) ODB=$(BANK_FINAL) SPEF=$(BANK_DONE)/6_final.spef \
	      EDGE_PS=$(BANK_EDGE_PS) ATTN_ROOT=$(ATTN_ROOT) OUT=$(BANK_EDGE_VIEWS),write_edge_views.tcl) || exit 1; \
	    python3 $(ATTN_ROOT)/flow/limit_view_inputs.py $(BANK_EDGE_PS) $(BANK_EDGE_VIEWS)/attn_bank_$${corner}_model.lib \
	      $(BANK_EDGE_VIEWS)/attn_bank_$$corner.lib || exit 1; \
	  done'

# TOP
flow-top-synth: flow-bank-early-views
	$(ORFS_TOP) BANK_VIEWS=$(BANK_EARLY_VIEWS) BANK_TIMING_VIEWS=$(BANK_EARLY_VIEWS) synth

# Synthesis needs only the bank's timing, so it reads the placed bank's views and can start early. Placement and
# everything after it read the routed bank's: the placed bank's abstract lacks the obstructions of its routing,
# and a top routed against it shorted to the bank's wires. The later stages run without ORFS's dependency check.
flow-top-place: flow-bank-abstract flow-bank-edge-views flow-top-synth
	$(ORFS_TOP) floorplan place place_repair_timing vars
	$(call openroad,VARS=$(TOP_VARS) ODB=$(TOP_PLACED) SDC=constraints/attn_top_func.sdc,report_place.tcl) \
	  | tee $(FLOW_BUILD)/attn_top/place_report.txt

# The tree (4_cts_tree.odb) is followed by the clock nets routed alone (flow/clock_route.tcl) and the lockup
# latches hung again on those routed nets where they miss (flow/attn_top/latch_routed.tcl); that database is the
# one that global route reads (4_cts.odb), so that global route keeps the clock nets.
flow-top-cts: flow-top-place flow-bank-abstract
	$(call staged,top_cts,$(TOP_RESULTS)/4_cts_tree.odb,$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc \
	  $(TOP_CTS_FILES),'$(ORFS_TOP) do-cts && cp $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts_tree.odb')
	$(call staged,top_clock_route,$(TOP_RESULTS)/4_cts.odb,$(TOP_RESULTS)/4_cts_tree.odb \
	  $(ATTN_ROOT)/flow/clock_route.tcl $(ATTN_ROOT)/flow/attn_top/route_layers.tcl $(ATTN_ROOT)/flow/attn_top/config.mk \
	  $(TOP_CLOCK_ROUTE_HOOKS) $(sort $(wildcard $(ATTN_ROOT)/constraints/attn_top_*.sdc)),'\
	  $(call openroad,NUM_CORES=$(FLOW_CORES) VARS=$(TOP_VARS) ODB=$(TOP_RESULTS)/4_cts_tree.odb \
	    OUT=$(TOP_RESULTS)/4_cts_routed.odb,clock_route.tcl) \
	  && for mode in choose apply report; do \
	    $(call openroad,NUM_CORES=$(FLOW_CORES) VARS=$(TOP_VARS) ODB=$(TOP_RESULTS)/4_cts_routed.odb \
	      OUT=$(TOP_RESULTS)/4_cts.odb LATCH_MODE=$$mode LATCH_MOVES=$(TOP_RESULTS)/latch_moves.txt,attn_top/latch_routed.tcl) \
	      || exit 1; \
	  done')

# Between global and detailed route, the broadcasts routed first are repaired with every other net, setup and
# hold with the flow's SDC, and hold once more with the shift constraints (flow/attn_top/grt_repair.tcl).
flow-top-route: flow-top-cts
	$(call staged,top_route,$(TOP_RESULTS)/5_route.odb,$(TOP_RESULTS)/4_cts.odb $(TOP_ROUTE_FILES),\
	  '$(ORFS_TOP) do-5_1_grt \
	  && $(call openroad,NUM_CORES=$(FLOW_CORES) VARS=$(TOP_VARS) ODB=$(TOP_RESULTS)/5_1_grt.odb \
	    OUT=$(TOP_RESULTS)/5_1_grt.odb GRT_SDC=attn_top_flow.sdc GRT_REPAIRS="setup hold",attn_top/grt_repair.tcl) \
	  && $(call openroad,NUM_CORES=$(FLOW_CORES) VARS=$(TOP_VARS) ODB=$(TOP_RESULTS)/5_1_grt.odb \
	    OUT=$(TOP_RESULTS)/5_1_grt.odb GRT_SDC=attn_top_shift.sdc GRT_REPAIRS=hold,attn_top/grt_repair.tcl) \
	  && $(ORFS_TOP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc')

flow-top-final: flow-top-route
	$(call staged,top_final,$(TOP_RESULTS)/6_final.gds,$(TOP_RESULTS)/5_route.odb $(TOP_STAGE_FILES),\
	  '$(ORFS_TOP) do-finish do-gds vars')

# The top's misses found by sign-off on its routed database are fixed there as in the bank, in the variant eco,
# whose global routes take the top's routing layers (route_layers.tcl), in rounds: each list of TOP_ECO_ROUNDS
# (flow/attn_top/) edits the last round's database, timed with its SDC (constraints/) on the flow's extraction in
# the first round and on a fresh one after. A round with no edit listed is skipped; with none at all the variant
# is a copy of the routed top.
# The lists eco.txt to eco_10.txt name the cells of earlier layouts or of one run's routed top, and take no part in
# this build: eco.txt to eco_7.txt ran at commit 77ace64 on the layout of an earlier netlist, eco_8.txt at commit
# 75628e8 on the third layout pass of this netlist, eco_9.txt, written at commit 3a84cdb for that layout, never ran
# in the build, and eco_10.txt, listed at commit 6bbbec2 for the routed top of 3b20401, ran there by hand, but its
# detailed route did not converge (45 markers after 15 router rounds) and was stopped.
TOP_ECO_ROUNDS =
top_eco = $(call openroad,NUM_CORES=$(FLOW_CORES) ECO_ROUTE_TCL=flow/attn_top/route_layers.tcl \
  ECO_PLACE_ARGS="-max_displacement {3200 640}" $(1),eco.tcl)
flow-top-eco: flow-top-final flow-bank-edge-views
	mkdir -p $(TOP_ECO)
	cmp -s $(TOP_RESULTS)/6_final.odb $(TOP_ECO)/round0.odb || cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO)/round0.odb
	round=0; edited=0; \
	for entry in $(TOP_ECO_ROUNDS); do \
	  list=flow/attn_top/$${entry%%:*}; rest=$${entry#*:}; sdc=constraints/$${rest%%:*}; next=$$((round + 1)); \
	  case $$rest in *:*) echo "bad entry $$entry"; exit 1;; esac; \
	  if grep -q '^[[:space:]]*[^#[:space:]]' $(ATTN_ROOT)/$$list; then \
	    spef=; prefix=eco$$next; \
	    if [ $$round -eq 0 ]; then spef=$(TOP_RESULTS)/6_final.spef; prefix=eco; fi; \
	    inputs="$(TOP_ECO)/round$$round.odb $$spef $(ATTN_ROOT)/$$list $(ECO_FILES) $(ATTN_ROOT)/flow/attn_top/route_layers.tcl $(TOP_STAGE_FILES)"; \
	    key="$(STAMP_KEY) round=$$next sdc=$$sdc prefix=$$prefix"; \
	    if $(STAMP) same $(STAMPS)/top_eco_round$$next $(TOP_ECO)/round$$next.odb "$$key" $$inputs; then \
	      echo "stamp: ECO round $$next kept (inputs unchanged)"; \
	    elif [ "$${STAMP_ADOPT:-0}" = 1 ] && [ -f $(TOP_ECO)/round$$next.odb ]; then \
	      echo "stamp: ECO round $$next adopted without running (STAMP_ADOPT=1)"; \
	      $(STAMP) write $(STAMPS)/top_eco_round$$next $(TOP_ECO)/round$$next.odb "$$key" $$inputs || exit 1; \
	    else \
	      rm -f $(STAMPS)/top_eco_round$$next; \
	      $(call top_eco,VARS=$(TOP_VARS) ODB=$(TOP_ECO)/round$$round.odb ECO_FIXES=$$list ECO_SDC=$$sdc ECO_SPEF=$$spef ECO_PREFIX=$$prefix \
	        OUT_ODB=$(TOP_ECO)/round$$next.odb) || exit 1; \
	      $(STAMP) write $(STAMPS)/top_eco_round$$next $(TOP_ECO)/round$$next.odb "$$key" $$inputs || exit 1; \
	    fi; \
	    edited=1; \
	  else \
	    cmp -s $(TOP_ECO)/round$$round.odb $(TOP_ECO)/round$$next.odb \
	      || cp $(TOP_ECO)/round$$round.odb $(TOP_ECO)/round$$next.odb || exit 1; \
	  fi; \
	  round=$$next; \
	done; \
	if [ $$edited = 1 ]; then \
	  $(STAMP) make $(STAMPS)/top_eco_final $(TOP_ECO)/6_final.gds "$(STAMP_KEY)" $(TOP_ECO)/round$$round.odb \
	    $(TOP_RESULTS)/6_final.sdc $(TOP_STAGE_FILES) -- sh -c '\
	    cp $(TOP_ECO)/round'$$round'.odb $(TOP_ECO)/6_1_fill.odb \
	    && cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO)/6_1_fill.sdc && cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO)/6_final.sdc \
	    && $(ORFS_TOP) FLOW_VARIANT=eco do-6_report do-gds'; \
	else \
	  for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc 6_final.def; do \
	    cp $(TOP_RESULTS)/$$file $(TOP_ECO)/ || exit 1; \
	  done; \
	fi

# SIGN-OFF DATABASE
# Sign-off judges the top on its final DEF read again with the bank's abstract whose supply pins are cut into
# 5.4 um pieces, the pitch of the top's M7 straps (flow/split_supply_pins.py, flow/signoff_db.tcl): its drop
# analysis joins a block to each supply pin shape at one point, which for the bank's 165 um straps lay at the
# bank's middle (runs/closure.rst, The bank's supply pins in the top's drop analysis). The cut
# abstract, with the bank's timing views beside it, is the one that sign-off names and the hand-off views carry.
# Those timing views carry max_transition BANK_INPUT_SLEW_PS on every input (flow/limit_view_inputs.py), so that
# sign-off's electrical check judges the edges that top nets bring to bank pins: each input pin of the bank drives
# its first cell over a wire of a few fF (1.4 ps more slew there on the slowest pin of the fifth round), and those
# cells' Liberty limit is 320 ps. The top's ECO repairs aim lower, at BANK_EDGE_PS.
BANK_INPUT_SLEW_PS = 300
BANK_SIGNOFF_VIEWS = $(FLOW_BUILD)/attn_bank/abstract_signoff
TOP_SIGNOFF_ODB    = $(TOP_ECO)/6_final_signoff.odb
flow-bank-signoff-views: flow-bank-abstract
	mkdir -p $(BANK_SIGNOFF_VIEWS)
	python3 $(ATTN_ROOT)/flow/split_supply_pins.py 5.4 $(BANK_VIEWS)/attn_bank.lef $(BANK_SIGNOFF_VIEWS)/attn_bank.lef
	for corner in slow typical fast; do \
	  python3 $(ATTN_ROOT)/flow/limit_view_inputs.py $(BANK_INPUT_SLEW_PS) $(BANK_VIEWS)/attn_bank_$$corner.lib \
	    $(BANK_SIGNOFF_VIEWS)/attn_bank_$$corner.lib || exit 1; \
	done

flow-top-signoff-db: flow-top-eco flow-bank-signoff-views
	$(call staged,top_signoff_db,$(TOP_SIGNOFF_ODB),$(TOP_ECO)/6_final.def $(BANK_SIGNOFF_VIEWS)/attn_bank.lef \
	  $(ATTN_ROOT)/flow/signoff_db.tcl,'$(call openroad,VARS=$(TOP_VARS) DEF=$(TOP_ECO)/6_final.def \
	  BANK_LEF=$(BANK_SIGNOFF_VIEWS)/attn_bank.lef OUT=$(TOP_SIGNOFF_ODB),signoff_db.tcl)')

# CHECKS
# CI takes the bank through global placement, reads that database with each mode's SDC, and holds it to the
# floorplan and scan targets.
ci-flow: flow-bank-gp
	for mode in func shift mbist; do \
	  $(call openroad,VARS=$(BANK_VARS) ODB=$(BANK_GP) SDC=constraints/attn_bank_$$mode.sdc,ci_checks.tcl) || exit 1; \
	done
	$(call openroad,LEVEL=attn_bank VARS=$(BANK_VARS) ODB=$(BANK_GP),check_floorplan.tcl)

flow-check:
	$(call openroad,LEVEL=attn_bank VARS=$(BANK_VARS) ODB=$(BANK_FINAL),check_floorplan.tcl)
	$(call openroad,LEVEL=attn_top VARS=$(TOP_VARS) ODB=$(TOP_FINAL),check_floorplan.tcl)

# The top's sign-off configuration holds a copy of the bump feed points that bumps.tcl writes.
power-sources-check:
	mkdir -p $(FLOW_BUILD)
	sed -n '/^sources\.VDD/,$$p' signoff/attn_top.toml > $(FLOW_BUILD)/power_sources_committed.txt
	tail -n +2 $(TOP_RESULTS)/power_sources.toml | diff -q - $(FLOW_BUILD)/power_sources_committed.txt

# Clock-pin slew is held to 60 ps at the typical corner; skew and insertion delay are reported at every corner,
# from the routed parasitics.
clock-check:
	status=0; \
	for level in attn_bank attn_top; do \
	  for corner in typical slow fast; do \
	    results=$(FLOW_BUILD)/$$level/results/asap7/$$level/eco; \
	    $(call openroad,CLOCK_CORNER=$$corner SLEW_LIMIT_PS=60 VARS=$(FLOW_BUILD)/$$level/objects/asap7/$$level/base/vars.tcl \
	      ODB=$$results/6_final.odb SPEF=$$results/6_final.spef SDC=constraints/$${level}_func.sdc,clock_report.tcl) \
	      > $(FLOW_BUILD)/$$level/clock_$$corner.txt 2>&1 || status=1; \
	    grep -v "^\[\|^OpenROAD\|^Features\|licen" $(FLOW_BUILD)/$$level/clock_$$corner.txt; \
	  done; \
	done; \
	exit $$status

flow-images:
	cd $(ATTN_ROOT) && ODB=$(BANK_PLACED) PNG=runs/attn_bank_place.png WIDTH=600 openroad -python -exit flow/layout_image.py
	cd $(ATTN_ROOT) && ODB=$(TOP_PLACED) PNG=runs/attn_top_place.png WIDTH=620 openroad -python -exit flow/layout_image.py
	cd $(ATTN_ROOT) && ODB=$(BANK_FINAL) PNG=runs/attn_bank_route.png WIDTH=600 openroad -python -exit flow/layout_image.py
	cd $(ATTN_ROOT) && ODB=$(TOP_FINAL) PNG=runs/attn_top_route.png WIDTH=620 openroad -python -exit flow/layout_image.py

flow-clean:
	rm -rf $(FLOW_BUILD)/attn_bank $(FLOW_BUILD)/attn_top
