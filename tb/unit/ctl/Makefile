ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/ctl
RTL   := $(ROOT)/rtl

export TMPDIR := /tmp

IVERILOG := iverilog -g2012 -gno-assertions
VERILATOR := verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
             -Wno-TIMESCALEMOD --x-assign unique --x-initial unique

MARCH_SRC := $(RTL)/mbist_march.sv $(RTL)/sram_256x256.sv $(RTL)/rf_64x64.sv \
             $(RTL)/models/fakeram7_256x256.sv $(RTL)/models/fakeregfile_64x64.sv tb_mbist_march.sv
AHB_SRC   := $(RTL)/attn_pkg.sv $(RTL)/cdc_sync.sv $(RTL)/reset_sync.sv $(RTL)/top_reset.sv $(RTL)/top_ahb.sv \
             $(RTL)/top_regs.sv tb_ahb_regs.sv
TAP_SRC   := $(RTL)/attn_pkg.sv $(RTL)/cdc_sync.sv $(RTL)/reset_sync.sv $(RTL)/top_reset.sv $(RTL)/top_tap.sv \
             $(RTL)/top_mbist.sv $(RTL)/mbist_march.sv $(RTL)/sram_256x256.sv \
             $(RTL)/models/fakeram7_256x256.sv tb_tap_mbist.sv
SYNC_SRC  := $(RTL)/cdc_sync.sv $(RTL)/reset_sync.sv $(RTL)/top_reset.sv tb_reset_sync.sv

.PHONY: all march ahb ahb_random tap tap_x sync sync_random

all: march ahb ahb_random tap tap_x sync sync_random

march:
	mkdir -p $(BUILD)
	$(IVERILOG) -s tb_mbist_march -o $(BUILD)/tb_mbist_march.vvp $(MARCH_SRC)
	vvp -n $(BUILD)/tb_mbist_march.vvp $(ARGS) | tee $(BUILD)/march.log
	grep -q "^PASS" $(BUILD)/march.log

ahb:
	mkdir -p $(BUILD)
	$(IVERILOG) -s tb_ahb_regs -o $(BUILD)/tb_ahb_regs.vvp $(AHB_SRC)
	vvp -n $(BUILD)/tb_ahb_regs.vvp $(ARGS) | tee $(BUILD)/ahb.log
	grep -q "^PASS" $(BUILD)/ahb.log

# Random start state and the SVA checks, which Icarus does not run
ahb_random:
	mkdir -p $(BUILD)/ahb_obj
	$(VERILATOR) --top-module tb_ahb_regs --Mdir $(BUILD)/ahb_obj -o tb_ahb_regs $(AHB_SRC)
	$(BUILD)/ahb_obj/tb_ahb_regs +verilator+rand+reset+2 +verilator+seed+7 $(ARGS) | tee $(BUILD)/ahb_random.log
	grep -q "^PASS" $(BUILD)/ahb_random.log

tap:
	mkdir -p $(BUILD)/tap_obj
	$(VERILATOR) --top-module tb_tap_mbist --Mdir $(BUILD)/tap_obj -o tb_tap_mbist $(TAP_SRC)
	$(BUILD)/tap_obj/tb_tap_mbist +verilator+rand+reset+2 +verilator+seed+11 $(ARGS) | tee $(BUILD)/tap.log
	grep -q "^PASS" $(BUILD)/tap.log

# Four-state run of the TAP and MBIST sequence without the reset sweeps
tap_x:
	mkdir -p $(BUILD)
	$(IVERILOG) -s tb_tap_mbist -o $(BUILD)/tb_tap_mbist.vvp $(TAP_SRC)
	vvp -n $(BUILD)/tb_tap_mbist.vvp +short $(ARGS) | tee $(BUILD)/tap_x.log
	grep -q "^PASS" $(BUILD)/tap_x.log

# Short reset pulses between two clock edges, in four states
sync:
	mkdir -p $(BUILD)
	$(IVERILOG) -s tb_reset_sync -o $(BUILD)/tb_reset_sync.vvp $(SYNC_SRC)
	vvp -n $(BUILD)/tb_reset_sync.vvp $(ARGS) | tee $(BUILD)/sync.log
	grep -q "^PASS" $(BUILD)/sync.log

sync_random:
	mkdir -p $(BUILD)/sync_obj
	$(VERILATOR) --top-module tb_reset_sync --Mdir $(BUILD)/sync_obj -o tb_reset_sync $(SYNC_SRC)
	$(BUILD)/sync_obj/tb_reset_sync +verilator+rand+reset+2 +verilator+seed+5 $(ARGS) | tee $(BUILD)/sync_random.log
	grep -q "^PASS" $(BUILD)/sync_random.log
