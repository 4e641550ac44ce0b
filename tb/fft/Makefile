# FFT lane benches

ROOT   := $(abspath ../..)
OUT    := $(ROOT)/build/tb/fft
CASES  := unit_basic unit_fullscale unit_delays
MODEL  := $(wildcard $(ROOT)/model/prach/*.py) $(ROOT)/tools/gen_vectors.py

VFLAGS := --binary --timing --timescale 1ns/1ps -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -j 4
PKG    := $(ROOT)/rtl/generated/prach_tables_pkg.sv
FFT    := $(ROOT)/sim/ecp5/MULT18X18D.v $(ROOT)/rtl/common/dsp_mult.sv \
          $(addprefix $(ROOT)/rtl/fft/,fft_delay.sv fft_butterfly.sv fft_twiddle.sv fft_w8.sv fft128_sdf.sv)
ENGINE := $(ROOT)/rtl/fft/window_engine.sv

PASS_LINE := '^[1-9][0-9]* passed, 0 failed$$'
FAIL_LINE := '^[0-9]+ passed, [1-9][0-9]* failed$$'
LAST_LINE  = grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) | tail -n 1

.PHONY: all fft128_sdf_tb window_engine_tb corrupted mutant
all: fft128_sdf_tb window_engine_tb corrupted mutant

# Model vectors, one folder per case
$(OUT)/vectors/%/fft_out.hex: $(ROOT)/tests/cases/%.json $(MODEL)
	mkdir -p $(OUT)/vectors
	python3 $(ROOT)/tools/gen_vectors.py $< $(OUT)/vectors/$*.tmp
	rm -rf $(OUT)/vectors/$* && mv $(OUT)/vectors/$*.tmp $(OUT)/vectors/$*

# FFT core against the model
$(OUT)/fft128_sdf_tb/Vfft128_sdf_tb: $(PKG) $(FFT) fft128_sdf_tb.sv
	mkdir -p $(OUT)
	rm -rf $(OUT)/fft128_sdf_tb
	verilator $(VFLAGS) --top-module fft128_sdf_tb -Mdir $(OUT)/fft128_sdf_tb $^ \
	  >$(OUT)/fft128_sdf_tb.build.log 2>&1 || { cat $(OUT)/fft128_sdf_tb.build.log; exit 1; }

fft128_sdf_tb: $(OUT)/fft128_sdf_tb/Vfft128_sdf_tb $(foreach c,$(CASES),$(OUT)/vectors/$(c)/fft_out.hex)
	@echo "--- $@"
	for case in $(CASES); do \
	  echo "case $$case"; \
	  $< +verilator+quiet +vectors=$(OUT)/vectors/$$case | tee $(OUT)/$@.$$case.log; \
	  $(call LAST_LINE,$(OUT)/$@.$$case.log) | grep -Eq $(PASS_LINE) || exit 1; \
	done

# The benches must reject a corrupted expected value
corrupted: $(OUT)/fft128_sdf_tb/Vfft128_sdf_tb $(OUT)/vectors/unit_basic/fft_out.hex window_engine_tb
	@echo "--- $@"
	$< +verilator+quiet +vectors=$(OUT)/vectors/unit_basic +corrupt=1 | tee $(OUT)/$@.log
	$(call LAST_LINE,$(OUT)/$@.log) | grep -Eq $(FAIL_LINE)
	$(OUT)/window_engine_tb/Vwindow_engine_tb +verilator+quiet +corrupt=1 | tee $(OUT)/$@.engine.log
	$(call LAST_LINE,$(OUT)/$@.engine.log) | grep -Eq $(FAIL_LINE)
	@echo "corrupted values caught"

# Window engine with its schedule assertions
window_engine_tb:
	@echo "--- $@"
	mkdir -p $(OUT)
	rm -rf $(OUT)/$@
	verilator $(VFLAGS) --top-module $@ -Mdir $(OUT)/$@ $(PKG) $(FFT) $(ENGINE) $@.sv \
	  >$(OUT)/$@.build.log 2>&1 || { cat $(OUT)/$@.build.log; exit 1; }
	for phase in 0 45 90 127; do \
	  $(OUT)/$@/V$@ +verilator+quiet +phase=$$phase | tee $(OUT)/$@.$$phase.log; \
	  $(call LAST_LINE,$(OUT)/$@.$$phase.log) | grep -Eq $(PASS_LINE) || exit 1; \
	done

# A schedule that puts two lanes on one occasion must trip the assertion
mutant:
	@echo "--- $@"
	mkdir -p $(OUT)/mutant
	sed 's/lane_occ\[l\] <= k\[1:0\];/lane_occ[l] <= k[2:1];/' $(ENGINE) > $(OUT)/mutant/window_engine.sv
	! cmp -s $(ENGINE) $(OUT)/mutant/window_engine.sv
	rm -rf $(OUT)/mutant/build
	verilator $(VFLAGS) --top-module window_engine_tb -Mdir $(OUT)/mutant/build $(PKG) $(FFT) \
	  $(OUT)/mutant/window_engine.sv window_engine_tb.sv \
	  >$(OUT)/mutant.build.log 2>&1 || { cat $(OUT)/mutant.build.log; exit 1; }
	$(OUT)/mutant/build/Vwindow_engine_tb +verilator+quiet | tee $(OUT)/mutant.log
	grep -q 'share occasion' $(OUT)/mutant.log
	$(call LAST_LINE,$(OUT)/mutant.log) | grep -Eq $(FAIL_LINE)
	@echo "mutated schedule caught"
