# Host request path bench

ROOT  := $(abspath ../..)
OUT   := $(ROOT)/build/tb/hostrx
BENCH := hostrx_tb

VFLAGS := --binary --timing --timescale 1ns/1ps -Wno-INITIALDLY -Wno-SYNCASYNCNET -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -j 2

SOURCES := $(addprefix $(ROOT)/sim/ecp5/,DELAYG.v IDDRX1F.v ODDRX1F.v) \
           $(ROOT)/rtl/generated/prach_tables_pkg.sv \
           $(addprefix $(ROOT)/rtl/common/,reset_sync.sv bit_sync.sv pulse_sync.sv async_fifo.sv) \
           $(addprefix $(ROOT)/rtl/sched/,occasion_table_pkg.sv occasion_sched.sv) \
           $(addprefix $(ROOT)/rtl/host/,report_store.sv rgmii_tx.sv) \
           $(ROOT)/rtl/hostrx/register_map_pkg.sv \
           $(filter-out %_pkg.sv,$(wildcard $(ROOT)/rtl/hostrx/*.sv)) \
           hostrx_tb.sv

.PHONY: all build run mutant limit
all: run mutant limit

build:
	@echo "--- build $(BENCH)"
	mkdir -p $(OUT)
	rm -rf $(OUT)/$(BENCH)
	verilator $(VFLAGS) --top-module $(BENCH) -Mdir $(OUT)/$(BENCH) $(SOURCES) >$(OUT)/build.log 2>&1 || { cat $(OUT)/build.log; exit 1; }

run: build
	@echo "--- run $(BENCH)"
	$(OUT)/$(BENCH)/V$(BENCH) +verilator+quiet | tee $(OUT)/run.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(OUT)/run.log | tail -n 1 | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'

# The bench must fail when one expected value is wrong
mutant: build
	@echo "--- run $(BENCH) with a wrong expected value"
	$(OUT)/$(BENCH)/V$(BENCH) +verilator+quiet +mutate | tee $(OUT)/mutant.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(OUT)/mutant.log | tail -n 1 | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$'

# The time limit must end a run whose receive pins stay idle
limit: build
	@echo "--- run $(BENCH) with the receive pins stalled"
	timeout 600 $(OUT)/$(BENCH)/V$(BENCH) +verilator+quiet +stall_receive > $(OUT)/limit.log; tail -n 3 $(OUT)/limit.log
	grep -q '^FAIL time limit of' $(OUT)/limit.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(OUT)/limit.log | tail -n 1 | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$'
