ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/top
RTL     := $(ROOT)/rtl
CELLS   := $(ROOT)/tb/cells
PKG     ?= $(RTL)/attn_pkg.sv
VFLAGS  := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD

DATAPATH_SRC := $(PKG) $(RTL)/cdc_sync.sv $(RTL)/clock_gate.sv \
                $(RTL)/top_reset.sv $(RTL)/top_skid.sv $(RTL)/top_order_fifo.sv \
                $(RTL)/top_fill.sv $(RTL)/top_dispatch.sv $(RTL)/top_prefix.sv \
                $(RTL)/top_broadcast.sv $(RTL)/sram_256x256.sv \
                $(RTL)/models/fakeram7_256x256.sv $(CELLS)/ICGx1_ASAP7_75t_R.sv \
                tb_top_datapath.sv

.PHONY: datapath datapath4 smoke

OUT ?= $(BUILD)/datapath

datapath:
	mkdir -p $(OUT)
	verilator $(VFLAGS) --top-module tb_top_datapath --Mdir $(OUT) $(DATAPATH_SRC)
	$(OUT)/Vtb_top_datapath | tee $(OUT)/run.log
	grep -q "^PASS" $(OUT)/run.log

# The same test with the package at LANES = 4
datapath4:
	mkdir -p $(BUILD)/lanes4
	sed 's/localparam int LANES      = 8;/localparam int LANES      = 4;/' $(RTL)/attn_pkg.sv > $(BUILD)/lanes4/attn_pkg.sv
	grep -q "LANES      = 4;" $(BUILD)/lanes4/attn_pkg.sv
	$(MAKE) datapath PKG=$(BUILD)/lanes4/attn_pkg.sv OUT=$(BUILD)/datapath4

SMOKE_SRC := $(PKG) $(filter-out $(RTL)/attn_pkg.sv,$(wildcard $(RTL)/*.sv)) \
             $(wildcard $(RTL)/models/*.sv) $(wildcard $(ROOT)/tb/cells/*.sv) tb_top_smoke.sv

smoke:
	mkdir -p $(BUILD)/smoke
	verilator $(VFLAGS) --top-module tb_top_smoke --Mdir $(BUILD)/smoke $(SMOKE_SRC)
	$(BUILD)/smoke/Vtb_top_smoke +cases=$(ROOT)/tests/cases | tee $(BUILD)/smoke/run.log
	grep -q "^PASS" $(BUILD)/smoke/run.log
