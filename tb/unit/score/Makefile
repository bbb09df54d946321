ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/score
RTL   := $(ROOT)/rtl

VERILATOR := verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style
SOURCES   := $(RTL)/fp_scale.sv $(RTL)/fp32_add.sv $(RTL)/score_carry_save.sv $(RTL)/bank_dot.sv \
             $(RTL)/score_to_fp32.sv $(RTL)/fp32_mul.sv $(RTL)/bank_softmax.sv $(RTL)/bank_score.sv \
             bank_score_tb.sv

SEED ?= 1
RUN   = +vectors=$(BUILD)/vectors/score.hex +verilator+seed+$(SEED)

# A run passes only if the simulator exits cleanly and prints PASS
define run_bench
	$(1) > $(2) 2>&1; status=$$?; grep -E "^(INFO reset|PASS|FAIL)" $(2); test $$status -eq 0 && grep -q "^PASS" $(2)
endef

.PHONY: all vectors lanes8 lanes8-dense lanes8-reset lanes8-random lanes4 lanes4-random four-state bad-vectors clean

all: lanes8 lanes8-dense lanes8-reset lanes8-random lanes4 lanes4-random four-state bad-vectors

# VECTORS
$(BUILD)/vectors/score.hex: $(ROOT)/model/attn_model.py
	python3 $(ROOT)/model/attn_model.py --unit $(BUILD)/vectors --seed $(SEED) > /dev/null

$(BUILD)/vectors/random.hex: gen_random.py $(ROOT)/model/attn_model.py
	python3 gen_random.py --out $@ --seed $(SEED)

vectors: $(BUILD)/vectors/score.hex $(BUILD)/vectors/random.hex

# LANES = 8, THE PACKAGE AS IT STANDS
$(BUILD)/lanes8/Vbank_score_tb: $(RTL)/attn_pkg.sv $(SOURCES)
	mkdir -p $(BUILD)/lanes8
	$(VERILATOR) --top-module bank_score_tb -Mdir $(BUILD)/lanes8 $^ > $(BUILD)/lanes8.build.log 2>&1

lanes8: $(BUILD)/lanes8/Vbank_score_tb $(BUILD)/vectors/score.hex
	$(call run_bench,$< $(RUN),$(BUILD)/lanes8.log)

lanes8-dense: $(BUILD)/lanes8/Vbank_score_tb $(BUILD)/vectors/score.hex
	$(call run_bench,$< $(RUN) +bubble_percent=0,$(BUILD)/lanes8_dense.log)

lanes8-reset: $(BUILD)/lanes8/Vbank_score_tb $(BUILD)/vectors/score.hex
	$(call run_bench,$< $(RUN) +reset_at=250,$(BUILD)/lanes8_reset.log)

lanes8-random: $(BUILD)/lanes8/Vbank_score_tb $(BUILD)/vectors/random.hex
	$(call run_bench,$< $(RUN:score.hex=random.hex),$(BUILD)/lanes8_random.log)

# LANES = 4, A COPY OF THE PACKAGE
$(BUILD)/lanes4/attn_pkg.sv: $(RTL)/attn_pkg.sv
	mkdir -p $(BUILD)/lanes4
	sed 's/localparam int LANES      = 8;/localparam int LANES      = 4;/' $< > $@
	grep -q "LANES      = 4;" $@

$(BUILD)/lanes4/Vbank_score_tb: $(BUILD)/lanes4/attn_pkg.sv $(SOURCES)
	$(VERILATOR) --top-module bank_score_tb -Mdir $(BUILD)/lanes4 $^ > $(BUILD)/lanes4.build.log 2>&1

lanes4: $(BUILD)/lanes4/Vbank_score_tb $(BUILD)/vectors/score.hex
	$(call run_bench,$< $(RUN),$(BUILD)/lanes4.log)

lanes4-random: $(BUILD)/lanes4/Vbank_score_tb $(BUILD)/vectors/random.hex
	$(call run_bench,$< $(RUN:score.hex=random.hex),$(BUILD)/lanes4_random.log)

# FOUR-STATE RESET CHECK
# Icarus does not take concurrent assertions, so those are left out here.
four-state: $(RTL)/attn_pkg.sv $(SOURCES:bank_score_tb.sv=bank_score_x_tb.sv)
	mkdir -p $(BUILD)
	iverilog -g2012 -gsupported-assertions -s bank_score_x_tb -o $(BUILD)/four_state.vvp $^ > $(BUILD)/four_state.build.log 2>&1
	$(call run_bench,vvp -n $(BUILD)/four_state.vvp,$(BUILD)/four_state.log)

# The bench must reject a vector file with one expected p bit flipped, and
# an exp2 table with one bit flipped
bad-vectors: $(BUILD)/lanes8/Vbank_score_tb $(BUILD)/vectors/score.hex
	python3 -c 'import sys; lines = open(sys.argv[1]).read().split("\n"); fields = lines[99].split(); \
	  fields[7] = "%08x" % (int(fields[7], 16) ^ 1); lines[99] = " ".join(fields); \
	  open(sys.argv[2], "w").write("\n".join(lines))' $(BUILD)/vectors/score.hex $(BUILD)/vectors/score_bad.hex
	! $< +vectors=$(BUILD)/vectors/score_bad.hex > $(BUILD)/bad.log 2>&1
	grep -q "^FAIL token 99 .* p " $(BUILD)/bad.log
	mkdir -p $(BUILD)/bad_tables
	cp $(BUILD)/vectors/exp2_s.hex $(BUILD)/bad_tables/
	sed '17s/e$$/f/' $(BUILD)/vectors/exp2_t.hex > $(BUILD)/bad_tables/exp2_t.hex
	! $< +vectors=$(BUILD)/vectors/score.hex +tables=$(BUILD)/bad_tables > $(BUILD)/bad_table.log 2>&1
	grep -q "^FAIL exp2 entry 16 " $(BUILD)/bad_table.log
	@echo "PASS bad vector and bad table rejected"

clean:
	rm -rf $(BUILD)/lanes8 $(BUILD)/lanes4 $(BUILD)/vectors $(BUILD)/bad_tables $(BUILD)/*.log $(BUILD)/*.vvp
