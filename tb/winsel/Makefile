# Window selection testbench

ROOT   := $(abspath ../..)
BUILD  := $(ROOT)/build/loop/winsel
CASES  ?= unit_basic unit_control
VECTORS := $(ROOT)/build/vectors

SOURCES := $(ROOT)/sim/ecp5/MULT18X18D.v \
           $(ROOT)/rtl/common/dsp_mult.sv \
           $(ROOT)/rtl/winsel/winsel_pkg.sv \
           $(ROOT)/rtl/winsel/window_select.sv \
           $(ROOT)/rtl/winsel/window_select_bank.sv \
           winsel_tb.sv

RTL := $(filter-out winsel_tb.sv,$(SOURCES))

VERILATOR_FLAGS := --binary --timing --assert -j 4 -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -O2 \
                   --x-assign unique --x-initial unique

.PHONY: all lint run corrupt mutant clean

all: lint run

lint:
	verilator --lint-only -Wall --top-module window_select_bank $(RTL)

$(BUILD)/winsel_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module winsel_tb -Mdir $(BUILD) -o winsel_tb $(SOURCES)

# A run passes only if its own last line reports no failure
PASS_LINE := '^[0-9]* passed, 0 failed$$'
FAIL_LINE := '^[0-9]* passed, [1-9][0-9]* failed$$'
SIM_ARGS  := +verilator+seed+1 +verilator+rand+reset+2 +verilator+quiet

# Make the model vectors of a case unless they exist
define vectors
[ -s $(VECTORS)/$(1)/winsel_in.hex -a -s $(VECTORS)/$(1)/winsel_out.hex \
  -a -s $(VECTORS)/$(1)/winsel_ctl.hex ] || \
  (cd $(ROOT) && python3 tools/gen_vectors.py tests/cases/$(1).json $(VECTORS)/$(1))
endef

run: $(BUILD)/winsel_tb
	for name in $(CASES); do \
	  $(call vectors,$$name) || exit 1; \
	  echo "case $$name"; \
	  $(BUILD)/winsel_tb $(SIM_ARGS) +vectors=$(VECTORS)/$$name $(ARGS) 2>&1 \
	    | grep -v '^- ' | tee $(BUILD)/run_$$name.log; \
	  tail -n 1 $(BUILD)/run_$$name.log | grep -q $(PASS_LINE) || exit 1; \
	done

# One corrupted expected value must be caught
corrupt: $(BUILD)/winsel_tb
	$(call vectors,unit_basic)
	$(BUILD)/winsel_tb $(SIM_ARGS) +vectors=$(VECTORS)/unit_basic +corrupt=100 2>&1 \
	  | grep -v '^- ' > $(BUILD)/corrupt.log
	grep FAIL $(BUILD)/corrupt.log | head -n 1
	tail -n 1 $(BUILD)/corrupt.log
	tail -n 1 $(BUILD)/corrupt.log | grep -q $(FAIL_LINE)

# The square taken from the block without its fabric register must be caught
MUTANT := $(BUILD)/mutant

mutant:
	$(call vectors,unit_basic)
	mkdir -p $(MUTANT)
	sed -e 's/^    square <= block_square;$$//' \
	    -e 's/^  assign square_valid = /  assign square = block_square;\n&/' \
	    $(ROOT)/rtl/winsel/window_select.sv > $(MUTANT)/window_select.sv
	grep -q '^  assign square = block_square;$$' $(MUTANT)/window_select.sv
	! grep -q 'square <= block_square' $(MUTANT)/window_select.sv
	verilator $(VERILATOR_FLAGS) --top-module winsel_tb -Mdir $(MUTANT) -o winsel_tb \
	  $(subst $(ROOT)/rtl/winsel/window_select.sv,$(MUTANT)/window_select.sv,$(SOURCES))
	$(MUTANT)/winsel_tb $(SIM_ARGS) +vectors=$(VECTORS)/unit_basic 2>&1 \
	  | grep -v '^- ' > $(MUTANT)/run.log
	grep FAIL $(MUTANT)/run.log | head -n 1
	tail -n 1 $(MUTANT)/run.log
	tail -n 1 $(MUTANT)/run.log | grep -q $(FAIL_LINE)

clean:
	rm -rf $(BUILD)
