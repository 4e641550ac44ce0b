# Extractor benches

ROOT   := $(abspath ../..)
OUT    := $(ROOT)/build/tb/extract
CASES  := unit_basic unit_fullscale unit_delays unit_control unit_kfchange unit_alias
MODEL  := $(wildcard $(ROOT)/model/prach/*.py) $(ROOT)/tools/gen_vectors.py

VFLAGS := --binary --timing --timescale 1ns/1ps -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -j 4
SRC    := $(ROOT)/rtl/generated/prach_tables_pkg.sv \
          $(ROOT)/sim/ecp5/MULT18X18D.v $(ROOT)/rtl/common/dsp_mult.sv \
          $(addprefix $(ROOT)/rtl/extract/,extract_mixer.sv extract_integrator.sv extract_comb.sv extract_halfband.sv extractor.sv)

PASS_LINE := '^[1-9][0-9]* passed, 0 failed$$'
FAIL_LINE := '^[0-9]+ passed, [1-9][0-9]* failed$$'
LAST_LINE  = grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) | tail -n 1

.PHONY: all extractor_tb stale reset corrupted latency xinit
all: extractor_tb stale reset corrupted latency xinit

# Model vectors, one folder per case
$(OUT)/vectors/%/extractor_out.hex: $(ROOT)/tests/cases/%.json $(MODEL)
	mkdir -p $(OUT)/vectors
	python3 $(ROOT)/tools/gen_vectors.py $< $(OUT)/vectors/$*.tmp
	rm -rf $(OUT)/vectors/$* && mv $(OUT)/vectors/$*.tmp $(OUT)/vectors/$*

$(OUT)/extractor_tb/Vextractor_tb: $(SRC) extractor_tb.sv
	mkdir -p $(OUT)
	rm -rf $(OUT)/extractor_tb
	verilator $(VFLAGS) --top-module extractor_tb -Mdir $(OUT)/extractor_tb $^ \
	  >$(OUT)/extractor_tb.build.log 2>&1 || { cat $(OUT)/extractor_tb.build.log; exit 1; }

# Eight extractors against the model
extractor_tb: $(OUT)/extractor_tb/Vextractor_tb $(foreach c,$(CASES),$(OUT)/vectors/$(c)/extractor_out.hex)
	@echo "--- $@"
	for case in $(CASES); do \
	  echo "case $$case"; \
	  $< +verilator+quiet +vectors=$(OUT)/vectors/$$case | tee $(OUT)/$@.$$case.log; \
	  $(call LAST_LINE,$(OUT)/$@.$$case.log) | grep -Eq $(PASS_LINE) || exit 1; \
	done

# A kf change with the new slot's table arriving one strobe after its first sample
stale: $(OUT)/extractor_tb/Vextractor_tb $(OUT)/vectors/unit_kfchange/extractor_out.hex
	@echo "--- $@"
	$< +verilator+quiet +vectors=$(OUT)/vectors/unit_kfchange +stale_start=1 | tee $(OUT)/$@.log
	$(call LAST_LINE,$(OUT)/$@.log) | grep -Eq $(PASS_LINE)

# Reset in the middle of slot 1, then the next slot must match from j = 13 on
reset: $(OUT)/extractor_tb/Vextractor_tb $(OUT)/vectors/unit_delays/extractor_out.hex
	@echo "--- $@"
	$< +verilator+quiet +vectors=$(OUT)/vectors/unit_delays +reset_at=22360 | tee $(OUT)/$@.log
	$(call LAST_LINE,$(OUT)/$@.log) | grep -Eq $(PASS_LINE)

# The bench must reject a corrupted model value
corrupted: $(OUT)/extractor_tb/Vextractor_tb $(OUT)/vectors/unit_basic/extractor_out.hex
	@echo "--- $@"
	$< +verilator+quiet +vectors=$(OUT)/vectors/unit_basic +corrupt=1 | tee $(OUT)/$@.log
	$(call LAST_LINE,$(OUT)/$@.log) | grep -Eq $(FAIL_LINE)
	@echo "corrupted value caught"

# The bench must reject an output one cycle off its timing
latency: $(OUT)/extractor_tb/Vextractor_tb $(OUT)/vectors/unit_basic/extractor_out.hex
	@echo "--- $@"
	$< +verilator+quiet +vectors=$(OUT)/vectors/unit_basic +latency=64 | tee $(OUT)/$@.log
	$(call LAST_LINE,$(OUT)/$@.log) | grep -Eq $(FAIL_LINE)
	@echo "wrong latency caught"

# Start every register and RAM word at a random value, so that history from before the reset
# must be read as zero by the design and not by the simulator's zero start (EXT-FN-06)
$(OUT)/extractor_tb_xinit/Vextractor_tb: $(SRC) extractor_tb.sv
	mkdir -p $(OUT)
	rm -rf $(OUT)/extractor_tb_xinit
	verilator $(VFLAGS) --x-initial unique --x-assign unique --top-module extractor_tb \
	  -Mdir $(OUT)/extractor_tb_xinit $^ \
	  >$(OUT)/extractor_tb_xinit.build.log 2>&1 || { cat $(OUT)/extractor_tb_xinit.build.log; exit 1; }

xinit: $(OUT)/extractor_tb_xinit/Vextractor_tb $(OUT)/vectors/unit_basic/extractor_out.hex $(OUT)/vectors/unit_delays/extractor_out.hex
	@echo "--- $@"
	$< +verilator+quiet +verilator+rand+reset+2 +verilator+seed+7 +vectors=$(OUT)/vectors/unit_basic | tee $(OUT)/$@.basic.log
	$(call LAST_LINE,$(OUT)/$@.basic.log) | grep -Eq $(PASS_LINE)
	$< +verilator+quiet +verilator+rand+reset+2 +verilator+seed+7 +vectors=$(OUT)/vectors/unit_delays +reset_at=22360 | tee $(OUT)/$@.reset.log
	$(call LAST_LINE,$(OUT)/$@.reset.log) | grep -Eq $(PASS_LINE)
