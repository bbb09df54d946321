ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/merge
RTL   := $(ROOT)/rtl

$(shell mkdir -p $(BUILD))

VERILATOR := verilator --binary -j 2 --timing -Wno-fatal -Wno-lint -Wno-style
FMA_SOURCES   := $(RTL)/attn_pkg.sv $(RTL)/fp32_fma.sv
MERGE_SOURCES := $(RTL)/attn_pkg.sv $(RTL)/fp_scale.sv $(RTL)/fp32_fma.sv $(RTL)/top_merge.sv $(RTL)/top_egress.sv

SEED ?= 1
MIN_LATENCY   := 24
SHORT_LATENCY := 22

.PHONY: all lint vectors fma fma-icarus merge merge-fast merge-stall merge-withdraw merge-latency merge-reset \
        merge-reset-sweep merge-model merge-lanes4 merge-x bad-vectors clean

all: lint fma merge merge-fast merge-stall merge-withdraw merge-latency merge-reset merge-model merge-lanes4 \
     merge-x bad-vectors

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module top_merge \
	  $(RTL)/attn_pkg.sv $(RTL)/fp_scale.sv $(RTL)/fp32_fma.sv $(RTL)/top_merge.sv
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module top_egress \
	  $(RTL)/attn_pkg.sv $(RTL)/top_egress.sv
	@echo "PASS lint"

# VECTORS
$(BUILD)/vectors/fma.hex $(BUILD)/vectors/merge.hex: vectors.py $(ROOT)/model/attn_model.py
	python3 vectors.py --out $(BUILD)/vectors --seed $(SEED)

vectors: $(BUILD)/vectors/fma.hex

# FMA
$(BUILD)/fma/Vfp32_fma_tb: $(FMA_SOURCES) fp32_fma_tb.sv
	$(VERILATOR) --top-module fp32_fma_tb -Mdir $(BUILD)/fma $^ > $(BUILD)/fma.build.log 2>&1

fma: $(BUILD)/fma/Vfp32_fma_tb $(BUILD)/vectors/fma.hex
	$< +vectors=$(BUILD)/vectors/fma.hex | tee $(BUILD)/fma.log | grep -E "^(PASS|FAIL)"

fma-icarus: $(FMA_SOURCES) fp32_fma_tb.sv $(BUILD)/vectors/fma.hex
	iverilog -g2012 -o $(BUILD)/fma.vvp $(FMA_SOURCES) fp32_fma_tb.sv
	vvp -n $(BUILD)/fma.vvp +vectors=$(BUILD)/vectors/fma.hex | tee $(BUILD)/fma_icarus.log | grep -E "^(PASS|FAIL)"

# MERGE AND EGRESS
$(BUILD)/merge/Vtop_merge_tb: $(MERGE_SOURCES) top_merge_tb.sv
	$(VERILATOR) --assert --top-module top_merge_tb -Mdir $(BUILD)/merge $^ > $(BUILD)/merge.build.log 2>&1

MERGE_RUN = $(BUILD)/merge/Vtop_merge_tb +vectors=$(BUILD)/vectors/merge.hex +verilator+seed+$(SEED)

merge: $(BUILD)/merge/Vtop_merge_tb $(BUILD)/vectors/merge.hex
	$(MERGE_RUN) | tee $(BUILD)/merge.log | grep -E "^(PASS|FAIL|FIGURE)"

merge-fast: $(BUILD)/merge/Vtop_merge_tb $(BUILD)/vectors/merge.hex
	$(MERGE_RUN) +ready_percent=100 | tee $(BUILD)/merge_fast.log | grep -E "^(PASS|FAIL|FIGURE)"

merge-stall: $(BUILD)/merge/Vtop_merge_tb $(BUILD)/vectors/merge.hex
	$(MERGE_RUN) +latency=72 +word_gap_max=2 +ready_percent=4 +switch_percent=80 \
	  | tee $(BUILD)/merge_stall.log | grep -E "^(PASS|FAIL|FIGURE)"

# Banks that withdraw part_ready before the first request, some just after the merge sampled it
merge-withdraw: $(BUILD)/merge/Vtop_merge_tb $(BUILD)/vectors/merge.hex
	$(MERGE_RUN) +withdraw_percent=20 +ready_percent=90 | tee $(BUILD)/merge_withdraw.log \
	  | grep -E "^(PASS|FAIL|FIGURE)"
	grep -q "^FIGURE late_grants [1-9]" $(BUILD)/merge_withdraw.log
	! $(MERGE_RUN) +withdraw_percent=20 +ready_percent=90 +first_request_limit=2 \
	  > $(BUILD)/merge_withdraw_limit.log 2>&1
	grep -q "^FAIL .* first part_req to bank . 3 cycles after part_ready fell" $(BUILD)/merge_withdraw_limit.log
	@echo "PASS a first request three cycles after part_ready fell breaks a two-cycle limit"

# The bank latencies at both LANES values and the shortest that the merge accepts
merge-latency: $(BUILD)/merge/Vtop_merge_tb $(BUILD)/vectors/merge.hex
	@for latency in $(MIN_LATENCY) 40 72 120; do \
	  $(MERGE_RUN) +latency=$$latency +ready_percent=100 > $(BUILD)/merge_latency.log 2>&1 \
	    || { echo "FAIL latency $$latency"; exit 1; }; \
	done; echo "PASS latency $(MIN_LATENCY), 40, 72 and 120"
	! $(MERGE_RUN) +latency=$(SHORT_LATENCY) +ready_percent=100 > $(BUILD)/merge_latency_short.log 2>&1
	grep -q "a_word_kept" $(BUILD)/merge_latency_short.log
	@echo "PASS latency $(SHORT_LATENCY) rejected by a_word_kept"

merge-reset: $(BUILD)/merge/Vtop_merge_tb $(BUILD)/vectors/merge.hex
	$(MERGE_RUN) +reset_at=20000 | tee $(BUILD)/merge_reset.log | grep -E "^(PASS|FAIL|FIGURE)"

# A reset in every cycle of one merge and its four result beats
merge-reset-sweep: $(BUILD)/merge/Vtop_merge_tb $(BUILD)/vectors/merge.hex
	@failed=0; for at in $$(seq 20000 20199); do \
	  $(MERGE_RUN) +reset_at=$$at +reset_must_drop=0 +ready_percent=60 > $(BUILD)/merge_reset_sweep.log 2>&1 \
	    || { echo "FAIL reset at cycle $$at"; failed=1; }; \
	done; test $$failed = 0 && echo "PASS reset in each of 200 cycles"

# The model's own unit vectors
$(BUILD)/model_vectors/merge.hex: $(ROOT)/model/attn_model.py
	python3 $(ROOT)/model/attn_model.py --unit $(BUILD)/model_vectors > /dev/null

merge-model: $(BUILD)/merge/Vtop_merge_tb $(BUILD)/model_vectors/merge.hex
	python3 vectors.py --from-model $(BUILD)/model_vectors/merge.hex --to $(BUILD)/vectors/merge_model.hex
	$(MERGE_RUN:merge.hex=merge_model.hex) | tee $(BUILD)/merge_model.log | grep -E "^(PASS|FAIL|FIGURE)"

# The same bench with four lanes
$(BUILD)/lanes4/attn_pkg.sv: $(RTL)/attn_pkg.sv
	mkdir -p $(BUILD)/lanes4
	sed 's/localparam int LANES      = 8;/localparam int LANES      = 4;/' $< > $@
	grep -q "LANES      = 4;" $@

$(BUILD)/lanes4/Vtop_merge_tb: $(BUILD)/lanes4/attn_pkg.sv $(filter-out $(RTL)/attn_pkg.sv,$(MERGE_SOURCES)) top_merge_tb.sv
	$(VERILATOR) --assert --top-module top_merge_tb -Mdir $(BUILD)/lanes4 $^ > $(BUILD)/lanes4.build.log 2>&1

merge-lanes4: $(BUILD)/lanes4/Vtop_merge_tb $(BUILD)/vectors/merge.hex
	$< +vectors=$(BUILD)/vectors/merge.hex +latency=72 +reset_at=9000 | tee $(BUILD)/merge_lanes4.log | grep -E "^(PASS|FAIL|FIGURE)"

# Four-state run in Icarus
merge-x: $(MERGE_SOURCES) top_merge_x_tb.sv $(BUILD)/vectors/merge.hex
	iverilog -g2012 -gsupported-assertions -o $(BUILD)/merge_x.vvp $(MERGE_SOURCES) top_merge_x_tb.sv \
	  > $(BUILD)/merge_x.build.log 2>&1
	vvp -n $(BUILD)/merge_x.vvp +vectors=$(BUILD)/vectors/merge.hex | tee $(BUILD)/merge_x.log | grep -E "^(PASS|FAIL)"

# Each bench must reject a vector file with one expected bit flipped
bad-vectors: $(BUILD)/fma/Vfp32_fma_tb $(BUILD)/merge/Vtop_merge_tb $(BUILD)/vectors/merge.hex
	python3 vectors.py --corrupt $(BUILD)/vectors/fma.hex --to $(BUILD)/vectors/fma_bad.hex --field 3
	python3 vectors.py --corrupt $(BUILD)/vectors/merge.hex --to $(BUILD)/vectors/merge_bad.hex --field 180
	! $(BUILD)/fma/Vfp32_fma_tb +vectors=$(BUILD)/vectors/fma_bad.hex > $(BUILD)/fma_bad.log 2>&1
	grep -q "^FAIL fma(" $(BUILD)/fma_bad.log
	python3 vectors.py --corrupt $(BUILD)/vectors/merge.hex --to $(BUILD)/vectors/merge_bad_r0.hex --field 202
	! $(MERGE_RUN:merge.hex=merge_bad.hex) > $(BUILD)/merge_bad.log 2>&1
	grep -q "^FAIL .* element" $(BUILD)/merge_bad.log
	! $(MERGE_RUN:merge.hex=merge_bad_r0.hex) > $(BUILD)/merge_bad_r0.log 2>&1
	grep -q "^FAIL .* r0 " $(BUILD)/merge_bad_r0.log
	@echo "PASS bad vectors rejected: FMA result, merge element, reciprocal seed"

clean:
	rm -rf $(BUILD)/fma $(BUILD)/merge $(BUILD)/vectors $(BUILD)/*.log $(BUILD)/*.vvp
