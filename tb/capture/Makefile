# Capture unit bench

ROOT  := $(abspath ../..)
OUT   := $(ROOT)/build/tb/capture
BENCH := capture_tb

VFLAGS := --binary --timing --timescale 1ns/1ps -Wno-INITIALDLY -Wno-SYNCASYNCNET -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-MULTIDRIVEN -j 2

COMMON  := $(ROOT)/rtl/hram/hram_pkg.sv $(addprefix $(ROOT)/rtl/common/,reset_sync.sv bit_sync.sv pulse_sync.sv async_fifo.sv) \
           $(wildcard $(ROOT)/rtl/capture/*.sv) $(ROOT)/rtl/hostrx/readout_engine.sv
SOURCES := $(COMMON) hram_controller.sv capture_tb.sv

# The same bench with the project's controller and the device model of tb/hram
DEVICE_SOURCES := $(addprefix $(ROOT)/sim/ecp5/,ODDRX1F.v IDDRX1F.v DELAYF.v DCSC.v) $(COMMON) \
                  $(ROOT)/rtl/hram/hram_controller.sv $(ROOT)/tb/hram/hram_model.sv capture_tb.sv

.PHONY: all build run mutant device
all: run mutant device

device:
	@echo "--- build $(BENCH) with the HyperRAM controller and device model"
	mkdir -p $(OUT)
	rm -rf $(OUT)/$(BENCH)_device
	verilator $(VFLAGS) -Wno-ZERODLY -DDEVICE --top-module $(BENCH) -Mdir $(OUT)/$(BENCH)_device $(DEVICE_SOURCES) >$(OUT)/device_build.log 2>&1 || { cat $(OUT)/device_build.log; exit 1; }
	@echo "--- run $(BENCH) with the HyperRAM controller and device model"
	$(OUT)/$(BENCH)_device/V$(BENCH) +verilator+quiet | tee $(OUT)/device.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(OUT)/device.log | tail -n 1 | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'

build:
	@echo "--- build $(BENCH)"
	mkdir -p $(OUT)
	rm -rf $(OUT)/$(BENCH)
	verilator $(VFLAGS) --top-module $(BENCH) -Mdir $(OUT)/$(BENCH) $(SOURCES) >$(OUT)/build.log 2>&1 || { cat $(OUT)/build.log; exit 1; }

run: build
	@echo "--- run $(BENCH)"
	$(OUT)/$(BENCH)/V$(BENCH) +verilator+quiet | tee $(OUT)/run.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(OUT)/run.log | tail -n 1 | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'

# The bench must fail when one expected byte is wrong
mutant: build
	@echo "--- run $(BENCH) with a wrong expected byte"
	$(OUT)/$(BENCH)/V$(BENCH) +verilator+quiet +mutate | tee $(OUT)/mutant.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(OUT)/mutant.log | tail -n 1 | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$'
