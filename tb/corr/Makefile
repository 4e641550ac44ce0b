# Correlation engine testbench

ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/corr

RTL := $(ROOT)/rtl/generated/prach_tables_pkg.sv \
       $(addprefix $(ROOT)/rtl/fft/,fft_delay.sv fft_butterfly.sv fft_twiddle.sv fft_w8.sv fft128_sdf.sv) \
       $(ROOT)/sim/ecp5/MULT18X18D.v \
       $(ROOT)/rtl/common/dsp_mult.sv $(addprefix $(ROOT)/rtl/corr/,corr_lane.sv corr_sched.sv corr_engine.sv)

PASS_LINE := '^[1-9][0-9]* passed, 0 failed$$'

.PHONY: all lint run clean

all: lint run

lint:
	verilator --lint-only -Wall --top-module corr_engine $(RTL)

# The runner also shows that a corrupted expected value and two mutants fail
run:
	mkdir -p $(BUILD)
	python3 run_bench.py 2>&1 | tee $(BUILD)/run.log
	tail -n 1 $(BUILD)/run.log | grep -Eq $(PASS_LINE)

clean:
	rm -rf $(BUILD)
