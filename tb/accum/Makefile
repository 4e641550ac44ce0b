# Accumulator and SECDED testbenches

ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/loop/accum
CASES   ?= unit_basic unit_fullscale
VECTORS := $(ROOT)/build/vectors

COMMON := $(ROOT)/rtl/generated/prach_tables_pkg.sv \
          $(ROOT)/rtl/common/secded_pkg.sv \
          $(ROOT)/rtl/common/secded_enc.sv \
          $(ROOT)/rtl/common/secded_dec.sv
RTL    := $(COMMON) \
          $(ROOT)/rtl/accum/accum_unit.sv \
          $(ROOT)/rtl/accum/accum_bank.sv

VERILATOR_FLAGS := --binary --timing --assert -j 4 -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -O2 \
                   --x-assign unique --x-initial unique

.PHONY: all lint secded run mutants xcheck clean

all: lint secded run

lint:
	verilator --lint-only -Wall --top-module accum_bank $(RTL)

$(BUILD)/secded/secded_tb: $(COMMON) secded_tb.sv
	mkdir -p $(BUILD)/secded
	verilator $(VERILATOR_FLAGS) --top-module secded_tb -Mdir $(BUILD)/secded -o secded_tb \
	  $(COMMON) secded_tb.sv

# A run passes only if its own last line reports no failure
PASS_LINE := '^[0-9]* passed, 0 failed$$'
FAIL_LINE := '^[0-9]* passed, [1-9][0-9]* failed$$'

secded: $(BUILD)/secded/secded_tb
	$(BUILD)/secded/secded_tb +verilator+quiet 2>&1 | grep -v '^- ' | tee $(BUILD)/secded.log
	tail -n 1 $(BUILD)/secded.log | grep -q $(PASS_LINE)

$(BUILD)/bank/accum_tb: $(RTL) accum_tb.sv
	mkdir -p $(BUILD)/bank
	verilator $(VERILATOR_FLAGS) --top-module accum_tb -Mdir $(BUILD)/bank -o accum_tb \
	  $(RTL) accum_tb.sv

SIM_ARGS := +verilator+seed+1 +verilator+rand+reset+2 +verilator+error+limit+100000 \
            +verilator+quiet

# Make the model vectors of a case unless they exist
define vectors
[ -s $(VECTORS)/$(1)/winsel_in.hex -a -s $(VECTORS)/$(1)/winsel_out.hex \
  -a -s $(VECTORS)/$(1)/accum_out.hex ] || \
  (cd $(ROOT) && python3 tools/gen_vectors.py tests/cases/$(1).json $(VECTORS)/$(1))
endef

run: $(BUILD)/bank/accum_tb
	for name in $(CASES); do \
	  $(call vectors,$$name) || exit 1; \
	  echo "case $$name"; \
	  $(BUILD)/bank/accum_tb $(SIM_ARGS) +vectors=$(VECTORS)/$$name $(ARGS) 2>&1 \
	    | grep -v '^- ' | tee $(BUILD)/run_$$name.log; \
	  tail -n 1 $(BUILD)/run_$$name.log | grep -q $(PASS_LINE) || exit 1; \
	done

# Each broken schedule must be caught by the bench
mutants: $(BUILD)/bank/accum_tb
	$(call vectors,unit_basic)
	for mutation in overlap revisit; do \
	  echo "mutation $$mutation"; \
	  $(BUILD)/bank/accum_tb $(SIM_ARGS) +vectors=$(VECTORS)/unit_basic +mutate=$$mutation \
	    2>&1 | grep -v '^- ' > $(BUILD)/mutant_$$mutation.log; \
	  grep 'FAIL assertion' $(BUILD)/mutant_$$mutation.log | head -n 2; \
	  tail -n 1 $(BUILD)/mutant_$$mutation.log; \
	  tail -n 1 $(BUILD)/mutant_$$mutation.log | grep -q $(FAIL_LINE) || exit 1; \
	done

# Four-state run in Icarus: no unknown control output after reset
WINSEL := $(ROOT)/sim/ecp5/MULT18X18D.v \
          $(ROOT)/rtl/common/dsp_mult.sv \
          $(ROOT)/rtl/winsel/winsel_pkg.sv \
          $(ROOT)/rtl/winsel/window_select.sv \
          $(ROOT)/rtl/winsel/window_select_bank.sv

xcheck: $(RTL) $(WINSEL) loop_xcheck_tb.sv
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/xcheck.vvp -s loop_xcheck_tb $(RTL) $(WINSEL) loop_xcheck_tb.sv \
	  > $(BUILD)/xcheck_compile.log 2>&1 || { cat $(BUILD)/xcheck_compile.log; exit 1; }
	vvp -n $(BUILD)/xcheck.vvp | tee $(BUILD)/xcheck.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/xcheck.log | tail -n 1 | grep -q $(PASS_LINE)

clean:
	rm -rf $(BUILD)
