# FLAT TIMING
# Each session times one view in one mode at one corner. The flat view joins the top netlist with the four banks
# and their own parasitics. The two level views give the figures each level has alone, for comparison.
FLAT_OUT     ?= $(ATTN_ROOT)/build/flat
TOP_NETLIST  ?= $(TOP_DONE)/6_final.v
TOP_SPEF     ?= $(TOP_DONE)/6_final.spef
BANK_NETLIST ?= $(BANK_DONE)/6_final.v
BANK_SPEF    ?= $(BANK_DONE)/6_final.spef
FLAT_CLOCKS  ?= propagated
FLAT_VIEWS   ?= flat attn_top attn_bank
FLAT_MODES   ?= func shift mbist
FLAT_CORNERS ?= slow fast
FLAT_JOBS    ?= 4

FLAT_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(foreach view,$(FLAT_VIEWS),$(view).$(mode).$(corner))))

.PHONY: flat-timing check-layout

# Every session runs even when an earlier one fails, and the summary is printed before the exit status.
flat-timing:
	mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_OUT)/*.summary $(FLAT_OUT)/*.reference
	status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(FLAT_JOBS) -k \
	  $(addprefix flat-session.,$(FLAT_SESSIONS)) || status=1; \
	cat $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(subst .,_,$(session)).summary); \
	exit $$status

# $(call flat_session,VIEW.MODE.CORNER)
flat_session = cd $(ATTN_ROOT) && LEVEL=$(word 1,$(subst ., ,$(1))) MODE=$(word 2,$(subst ., ,$(1))) \
  CORNER=$(word 3,$(subst ., ,$(1))) CLOCKS=$(FLAT_CLOCKS) OUT=$(FLAT_OUT) VARS=$(TOP_VARS) BANK_VARS=$(BANK_VARS) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) BANK_NETLIST=$(BANK_NETLIST) BANK_SPEF=$(BANK_SPEF) \
  sta -no_init -no_splash -exit flow/flat_timing.tcl > $(FLAT_OUT)/$(subst .,_,$(1)).log 2>&1

# A flat session counts its port budgets from the registers that the top-alone session of its mode and corner
# chose (flow/flat_timing.tcl, PORT BUDGETS' REFERENCE), so it runs after that one. The rule names its targets:
# as a pattern rule it lost to the one below, which needs no prerequisite, and the sessions raced.
FLAT_FLAT_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),flat-session.flat.$(mode).$(corner)))
$(FLAT_FLAT_SESSIONS): flat-session.flat.%: flat-session.attn_top.%
	$(call flat_session,flat.$*)

flat-session.%:
	$(call flat_session,$*)

# LAYOUT
TOP_FINAL_ODB  ?= $(TOP_DONE)/6_final.odb
BANK_FINAL_ODB ?= $(BANK_DONE)/6_final.odb

check-layout:
	status=0; \
	$(call openroad,LEVEL=attn_bank VARS=$(BANK_VARS) ODB=$(BANK_FINAL_ODB),check_layout.tcl) || status=1; \
	$(call openroad,LEVEL=attn_top VARS=$(TOP_VARS) ODB=$(TOP_FINAL_ODB),check_layout.tcl) || status=1; \
	exit $$status
