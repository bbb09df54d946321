GATE_OUT       ?= $(ATTN_ROOT)/build/gate
BANK_NETLIST   ?= $(BANK_DONE)/6_final.v
TOP_NETLIST    ?= $(TOP_DONE)/6_final.v
BANK_FINAL_ODB ?= $(BANK_DONE)/6_final.odb
TOP_FINAL_ODB  ?= $(TOP_DONE)/6_final.odb
SCAN_ORDER     ?= $(ATTN_ROOT)/doc/scan_order.csv

STDCELL_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
STDCELL_MODELS  = $(wildcard $(STDCELL_VERILOG)/asap7sc7p5t_*.v) $(STDCELL_VERILOG)/empty.v
SRAM_MODELS     = $(wildcard $(ATTN_ROOT)/rtl/models/*.sv)

.PHONY: reset-sim scan-sim-bank scan-sim-top scan-capture-top scan-map

# FOUR-STATE RESET
# Icarus leaves out the concurrent assertions that it cannot parse (-gsupported-assertions). The bench runs them.
RESET_SOURCES = $(shell cd $(ATTN_ROOT) && $(PYTHON) -c \
  'import json; print(" ".join(json.load(open("design.json"))["files"]))')

reset-sim:
	mkdir -p $(GATE_OUT)
	cd $(ATTN_ROOT) && iverilog -g2012 -gsupported-assertions -s attn_reset_tb -o $(GATE_OUT)/reset_sim.vvp \
	  $(RESET_SOURCES) $(SRAM_MODELS) tb/cells/*.sv tb/reset/attn_reset_tb.sv > $(GATE_OUT)/reset_compile.log 2>&1 \
	  || { cat $(GATE_OUT)/reset_compile.log; exit 1; }
	status=0; \
	vvp -n $(GATE_OUT)/reset_sim.vvp $(RESET_SIM_ARGS) > $(GATE_OUT)/reset_sim.log 2>&1 || status=1; \
	cat $(GATE_OUT)/reset_sim.log; \
	grep -q "^RESET SIM PASS" $(GATE_OUT)/reset_sim.log || status=1; \
	exit $$status

# SCAN SHIFT
# The kit's Verilog covers RVT only, so the cell models are generated from it for every flavour.
$(GATE_OUT)/cell_models.v: $(ATTN_ROOT)/tb/scan/cell_models.py
	mkdir -p $(GATE_OUT)
	$(PYTHON) $< $@ $(STDCELL_MODELS)

# Each chain must have the length that the scan map traced. Bank chain k is the part of top chain k in u_bank0.
# $(call scan_sim,level,chains,netlists,instance prefix)
define scan_sim
	awk -F, '$$4 ~ /^SDF/ && $$3 ~ /^$(4)/ {count[$$1]++} END {for (chain in count) print chain, count[chain]}' \
	  $(SCAN_ORDER) > $(GATE_OUT)/scan_$(1)_lengths.txt
	cd $(ATTN_ROOT) && iverilog -g2012 -s attn_scan_tb -Pattn_scan_tb.CHAINS=$(2) -o $(GATE_OUT)/scan_$(1).vvp \
	  tb/scan/attn_scan_tb.sv $(3) $(GATE_OUT)/cell_models.v $(SRAM_MODELS) \
	  > $(GATE_OUT)/scan_$(1)_compile.log 2>&1 || { cat $(GATE_OUT)/scan_$(1)_compile.log; exit 1; }
	status=0; \
	vvp -n $(GATE_OUT)/scan_$(1).vvp +lengths=$(GATE_OUT)/scan_$(1)_lengths.txt $(SCAN_SIM_ARGS) \
	  > $(GATE_OUT)/scan_$(1).log 2>&1 || status=1; \
	cat $(GATE_OUT)/scan_$(1).log; \
	grep -q "^SCAN SIM PASS" $(GATE_OUT)/scan_$(1).log || status=1; \
	exit $$status
endef

scan-sim-bank: $(GATE_OUT)/cell_models.v
	$(call scan_sim,bank,8,$(BANK_NETLIST),u_bank0\/)

scan-sim-top: $(GATE_OUT)/cell_models.v
	$(call scan_sim,top,32,$(TOP_NETLIST) $(BANK_NETLIST),)

# SCAN CAPTURE
# The top run again, with one capture pulse on clk alone and then one on hclk alone after the shift test. The
# domain of each flop is the clock port at the root of its branch in the scan map. The bank has only clk.
scan-capture-top: override SCAN_SIM_ARGS += +capture +domains=$(GATE_OUT)/scan_top_capture_domains.txt
scan-capture-top: $(GATE_OUT)/cell_models.v
	awk -F, '$$4 ~ /^SDF/ {split($$5, branch, " "); print $$1, $$2, branch[1]}' $(SCAN_ORDER) \
	  > $(GATE_OUT)/scan_top_capture_domains.txt
	$(call scan_sim,top_capture,32,$(TOP_NETLIST) $(BANK_NETLIST),)
	grep -q "^SCAN CAPTURE PASS" $(GATE_OUT)/scan_top_capture.log

# TEST PIN MAP
scan-map:
	mkdir -p $(GATE_OUT)
	cd $(ATTN_ROOT) && TOP_ODB=$(TOP_FINAL_ODB) BANK_ODB=$(BANK_FINAL_ODB) \
	  openroad -no_init -no_splash -exit flow/scan_map.tcl > $(GATE_OUT)/scan_map.log 2>&1 \
	  || { cat $(GATE_OUT)/scan_map.log; exit 1; }
	cat $(GATE_OUT)/scan_map.log

# GATE-LEVEL RUNS OF THE TOP NETLIST
# Both run the top and bank netlists in Icarus with the cell and macro models of the scan runs.
.PHONY: mbist-gate reset-sim-gate

# $(call gate_run,name,bench module,bench file,pass line,plusargs)
define gate_run
	cd $(ATTN_ROOT) && iverilog -g2012 -s $(2) -o $(GATE_OUT)/$(1).vvp \
	  $(3) $(TOP_NETLIST) $(BANK_NETLIST) $(GATE_OUT)/cell_models.v $(SRAM_MODELS) \
	  > $(GATE_OUT)/$(1)_compile.log 2>&1 || { cat $(GATE_OUT)/$(1)_compile.log; exit 1; }
	status=0; \
	vvp -n $(GATE_OUT)/$(1).vvp $(5) > $(GATE_OUT)/$(1).log 2>&1 || status=1; \
	cat $(GATE_OUT)/$(1).log; \
	grep -q "^$(4)" $(GATE_OUT)/$(1).log || status=1; \
	exit $$status
endef

# MBIST started and read through the TAP, on clk at 1 GHz
mbist-gate: $(GATE_OUT)/cell_models.v
	$(call gate_run,mbist_gate,attn_mbist_tb,tb/mbist/attn_mbist_tb.sv,MBIST GATE PASS,$(MBIST_GATE_ARGS))

# Four-state reset from every flop unknown
reset-sim-gate: $(GATE_OUT)/cell_models.v
	$(call gate_run,reset_gate,attn_reset_gate_tb,tb/reset/attn_reset_gate_tb.sv,RESET GATE PASS,$(RESET_GATE_ARGS))
