# HyperRAM unit bench

ROOT    := $(abspath ../..)
OUT     := $(ROOT)/build/tb/hram
BENCH   := hram_controller_tb

VFLAGS  := --binary --timing --timescale 1ns/1ps -Wno-INITIALDLY -Wno-SYNCASYNCNET -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-ZERODLY -j 4
SRC     := $(addprefix $(ROOT)/sim/ecp5/,ODDRX1F.v IDDRX1F.v DELAYF.v DCSC.v) \
           $(addprefix $(ROOT)/rtl/hram/,hram_pkg.sv hram_controller.sv hram_regs.sv) \
           hram_model.sv hram_controller_tb.sv

# Both ends of the assumed tCKD and tCKDI ranges, and the middle
CORNERS := fast:1000:500 middle:4000:2850 slow:7000:5200
NAMES   := $(foreach c,$(CORNERS),$(firstword $(subst :, ,$(c))))

# The C++ device model of the top-level bench, on the controller alone
PINS_SRC := $(addprefix $(ROOT)/sim/ecp5/,ODDRX1F.v IDDRX1F.v DELAYF.v DCSC.v) \
            $(addprefix $(ROOT)/rtl/hram/,hram_pkg.sv hram_controller.sv) \
            hram_pins_tb.sv hram_pins_harness.cpp
PINS_FLAGS := --cc --exe --build --timing -O2 --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
              --pins-inout-enables -j 4

.PHONY: all build pins calibration $(addprefix corner-,$(NAMES)) $(addprefix pins-,$(NAMES))
all: $(addprefix corner-,$(NAMES)) $(addprefix pins-,$(NAMES)) calibration

build:
	@echo "--- $(BENCH)"
	mkdir -p $(OUT)
	rm -rf $(OUT)/$(BENCH)
	verilator $(VFLAGS) --top-module $(BENCH) -Mdir $(OUT)/$(BENCH) $(SRC) >$(OUT)/$(BENCH).build.log 2>&1 || { cat $(OUT)/$(BENCH).build.log; exit 1; }

define corner
corner-$(1): build
	@echo "--- $(BENCH), tCKD $(2) ps, tCKDI $(3) ps"
	$(OUT)/$(BENCH)/V$(BENCH) +verilator+quiet +tckd_ps=$(2) +tckdi_ps=$(3) $(EXTRA) | tee $(OUT)/$(BENCH)-$(1).log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$$$' $(OUT)/$(BENCH)-$(1).log | tail -n 1 | grep -Eq '^[1-9][0-9]* passed, 0 failed$$$$'
endef
$(foreach c,$(CORNERS),$(eval $(call corner,$(word 1,$(subst :, ,$(c))),$(word 2,$(subst :, ,$(c))),$(word 3,$(subst :, ,$(c))))))

pins:
	@echo "--- hram_pins_tb with the C++ device model"
	mkdir -p $(OUT)
	rm -rf $(OUT)/pins
	verilator $(PINS_FLAGS) --top-module hram_pins_tb -Mdir $(OUT)/pins $(PINS_SRC) -o hram_pins >$(OUT)/pins.build.log 2>&1 || { cat $(OUT)/pins.build.log; exit 1; }

define pins_corner
pins-$(1): pins
	@echo "--- hram_pins_tb, tCKD $(2) ps, tCKDI $(3) ps"
	$(OUT)/pins/hram_pins +tckd_ps=$(2) +tckdi_ps=$(3) | tee $(OUT)/pins-$(1).log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$$$' $(OUT)/pins-$(1).log | tail -n 1 | grep -Eq '^[1-9][0-9]* passed, 0 failed$$$$'
endef
$(foreach c,$(CORNERS),$(eval $(call pins_corner,$(word 1,$(subst :, ,$(c))),$(word 2,$(subst :, ,$(c))),$(word 3,$(subst :, ,$(c))))))

# RWDS edge at both ends of the calibration sweep, with the tap delay nominal and 20% off
calibration: build
	@echo "--- $(BENCH), calibration cases of tests/cases/hram_calibration.json"
	python3 calibration.py $(OUT)/$(BENCH)/V$(BENCH) $(ROOT)/tests/cases/hram_calibration.json $(OUT)/calibration | tee $(OUT)/calibration.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(OUT)/calibration.log | tail -n 1 | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'

# Faults planted in copies of the controller, each to be reported by the device model
.PHONY: mutants calibration-mutants
mutants:
	bash mutants.sh

# Faults planted in the calibration, each to fail at least one calibration case
calibration-mutants:
	bash calibration_mutants.sh
