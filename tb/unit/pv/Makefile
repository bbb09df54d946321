ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/pv
RTL   := $(ROOT)/rtl

VERILATOR := verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style
PV_SOURCES := $(RTL)/fp_scale.sv $(RTL)/fp32_add.sv $(RTL)/pv_lane.sv $(RTL)/rf_64x64.sv \
              $(RTL)/bank_acc.sv $(RTL)/bank_pv.sv $(RTL)/models/fakeregfile_64x64.sv

SEED ?= 1

.PHONY: all vectors fp32_add bank_pv lanes4 collide bad-vectors synth clean

all: fp32_add bank_pv lanes4 collide bad-vectors

# VECTORS
$(BUILD)/vectors/pv.hex: $(ROOT)/model/attn_model.py
	python3 $(ROOT)/model/attn_model.py --unit $(BUILD)/vectors --seed $(SEED) > /dev/null

$(BUILD)/vectors/pv_cases.hex: gen_pv_cases.py $(ROOT)/model/attn_model.py
	mkdir -p $(BUILD)/vectors
	python3 gen_pv_cases.py --out $@ --seed $(SEED)

$(BUILD)/vectors/fp32_add.hex: gen_fp32_add.py fp32_ref.py
	mkdir -p $(BUILD)/vectors
	python3 gen_fp32_add.py 500000 $(SEED) > $@

vectors: $(BUILD)/vectors/pv.hex $(BUILD)/vectors/pv_cases.hex $(BUILD)/vectors/fp32_add.hex

# FP32 ADDER
$(BUILD)/fp32_add/Vfp32_add_tb: $(RTL)/attn_pkg.sv $(RTL)/fp32_add.sv fp32_add_tb.sv
	$(VERILATOR) --top-module fp32_add_tb -Mdir $(BUILD)/fp32_add $^ > $(BUILD)/fp32_add.build.log 2>&1

fp32_add: $(BUILD)/fp32_add/Vfp32_add_tb $(BUILD)/vectors/fp32_add.hex
	$< +vectors=$(BUILD)/vectors/fp32_add.hex | tee $(BUILD)/fp32_add.log | grep -E "^(PASS|FAIL)"

# BANK PV AT LANES = 8
$(BUILD)/lanes8/Vbank_pv_tb: $(RTL)/attn_pkg.sv $(PV_SOURCES) bank_pv_tb.sv
	$(VERILATOR) --top-module bank_pv_tb -Mdir $(BUILD)/lanes8 $^ > $(BUILD)/lanes8.build.log 2>&1

PV8 = $(BUILD)/lanes8/Vbank_pv_tb +verilator+seed+$(SEED)

bank_pv: $(BUILD)/lanes8/Vbank_pv_tb vectors
	$(PV8) +vectors=$(BUILD)/vectors/pv.hex | tee $(BUILD)/lanes8_checked.log | grep -E "^(PASS|FAIL)"
	$(PV8) +vectors=$(BUILD)/vectors/pv_cases.hex | tee $(BUILD)/lanes8_cases.log | grep -E "^(PASS|FAIL)"
	$(PV8) +vectors=$(BUILD)/vectors/pv.hex +mode=stream | tee $(BUILD)/lanes8_stream.log | grep -E "^(PASS|FAIL)"
	$(PV8) +vectors=$(BUILD)/vectors/pv_cases.hex +mode=stream +bubble=0 +readout=5 +lead=2 \
	  | tee $(BUILD)/lanes8_dense.log | grep -E "^(PASS|FAIL)"
	$(PV8) +vectors=$(BUILD)/vectors/pv.hex +mode=stream +reset_at=3000 | tee $(BUILD)/lanes8_reset.log | grep -E "^(PASS|FAIL)"
	$(PV8) +vectors=$(BUILD)/vectors/pv.hex +mode=mbist | tee $(BUILD)/lanes8_mbist.log | grep -E "^(PASS|FAIL)"

# BANK PV AT LANES = 4
$(BUILD)/lanes4/attn_pkg.sv: $(RTL)/attn_pkg.sv
	mkdir -p $(BUILD)/lanes4
	sed 's/localparam int LANES      = 8;/localparam int LANES      = 4;/' $< > $@
	grep -q "LANES      = 4;" $@

$(BUILD)/lanes4/Vbank_pv_tb: $(BUILD)/lanes4/attn_pkg.sv $(PV_SOURCES) bank_pv_tb.sv
	$(VERILATOR) --top-module bank_pv_tb -Mdir $(BUILD)/lanes4 $^ > $(BUILD)/lanes4.build.log 2>&1

PV4 = $(BUILD)/lanes4/Vbank_pv_tb +verilator+seed+$(SEED)

lanes4: $(BUILD)/lanes4/Vbank_pv_tb vectors
	$(PV4) +vectors=$(BUILD)/vectors/pv.hex | tee $(BUILD)/lanes4_checked.log | grep -E "^(PASS|FAIL)"
	$(PV4) +vectors=$(BUILD)/vectors/pv_cases.hex +mode=stream | tee $(BUILD)/lanes4_stream.log | grep -E "^(PASS|FAIL)"
	$(PV4) +vectors=$(BUILD)/vectors/pv.hex +mode=mbist | tee $(BUILD)/lanes4_mbist.log | grep -E "^(PASS|FAIL)"

# A read-out aimed at the cycle of its own word's write must trip the collision assertion
collide: $(BUILD)/lanes8/Vbank_pv_tb $(BUILD)/vectors/pv.hex
	! $(PV8) +vectors=$(BUILD)/vectors/pv.hex +collide > $(BUILD)/collide.log 2>&1
	grep -q "collision_free" $(BUILD)/collide.log
	@echo "PASS collision assertion fires"

# Each bench must reject a vector file with one expected bit flipped
bad-vectors: $(BUILD)/fp32_add/Vfp32_add_tb $(BUILD)/lanes8/Vbank_pv_tb vectors
	python3 corrupt.py $(BUILD)/vectors/fp32_add.hex $(BUILD)/vectors/fp32_add_bad.hex --line 700 --field 2
	python3 corrupt.py $(BUILD)/vectors/pv.hex $(BUILD)/vectors/pv_bad.hex --line 100 --field 6
	! $(BUILD)/fp32_add/Vfp32_add_tb +vectors=$(BUILD)/vectors/fp32_add_bad.hex > $(BUILD)/fp32_add_bad.log 2>&1
	grep -q "^MISMATCH" $(BUILD)/fp32_add_bad.log
	! $(PV8) +vectors=$(BUILD)/vectors/pv_bad.hex > $(BUILD)/pv_bad.log 2>&1
	grep -q "^FAIL .*row 100" $(BUILD)/pv_bad.log
	@echo "PASS bad vectors rejected by both benches"

# CELL COUNT
synth: $(BUILD)/lanes4/attn_pkg.sv
	mkdir -p $(BUILD)/synth
	cd $(BUILD)/synth && TMPDIR=/tmp yosys -q -l bank_pv.log -p "read_liberty -lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib; read_slang $(RTL)/attn_pkg.sv $(filter-out %/models/fakeregfile_64x64.sv,$(PV_SOURCES)); synth -top bank_pv; tee -o bank_pv.stat stat"
	cd $(BUILD)/synth && TMPDIR=/tmp yosys -q -l bank_pv_lanes4.log -p "read_liberty -lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib; read_slang $(BUILD)/lanes4/attn_pkg.sv $(filter-out %/models/fakeregfile_64x64.sv,$(PV_SOURCES)); synth -top bank_pv; tee -o bank_pv_lanes4.stat stat"
	@grep -E "^ +[0-9]+ +cells$$" $(BUILD)/synth/bank_pv.stat | sed 's/^ */LANES=8 /'
	@grep -E "^ +[0-9]+ +cells$$" $(BUILD)/synth/bank_pv_lanes4.stat | sed 's/^ */LANES=4 /'

clean:
	rm -rf $(BUILD)
