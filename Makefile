# PRACH receiver build

SHELL       := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DEFAULT_GOAL := test

TOP    := prach_top
DEVICE := --85k --package CABGA381 --speed 8
SEED   := 4
LPF    := constraints/prach.lpf
IODB   := /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json

# Sources
RTL_PKG  := $(sort $(wildcard rtl/*/*_pkg.sv))
RTL_SRC  := $(RTL_PKG) $(sort $(filter-out $(RTL_PKG),$(wildcard rtl/*/*.sv)))
SIM_ECP5 := $(sort $(wildcard sim/ecp5/*.sv sim/ecp5/*.v))

# Stages run by CI, in order
BENCHES   := host sched hostrx mdio link accum winsel extract fft combine corr hram capture flash
CI_STAGES := +synth +synth-fallback lint docs hold-probe model-tests benches top-bench mutation wait pack pack-fallback

# Content hashes name the output folders, so a stage reruns when its inputs
# change and never because of a date.
hash = $(shell (echo $(1); cat $(wildcard $(1))) | sha256sum | cut -c1-16)

CELLS_BB   := $(shell yosys-config --datdir)/ecp5/cells_bb.v
SYNTH_IN   := $(RTL_SRC) flow/synth.ys flow/synth_units.ys
SYNTH_HASH := $(call hash,$(SYNTH_IN))
SYNTH_DIR  := build/synth/$(SYNTH_HASH)
NETLIST    := $(SYNTH_DIR)/$(TOP).json

PACK_DIR := build/pack/$(SYNTH_HASH)-$(call hash,$(LPF) flow/check_lpf.py flow/check_pack.py flow/mutation/check_constraints.py flow/check_copies.py flow/check_crossings.py tests/cases/crossings/*.sv)
PNR_DIR  := build/pnr/$(SYNTH_HASH)-$(call hash,$(LPF) flow/pnr.sh flow/timing_summary.py)
PNR7_DIR := build/pnr7/$(SYNTH_HASH)-$(call hash,$(LPF) flow/pnr.sh flow/timing_summary.py)

.PHONY: synth-fallback pack-fallback images four-state netlist-smoke coverage
.PHONY: test full lint docs hold-probe mutation benches bench-check model-tests top-bench synth util netlist-verilog pack pnr pnr-seeds pnr-grade7 ooc pinplan clean-build
.PHONY: $(addprefix bench-,$(BENCHES))

test:
	@bash flow/run_stages.sh $(CI_STAGES)

# Routing a seed takes hours, so the full run gives each stage a day
full:
	@STAGE_LIMIT=86400 bash flow/run_stages.sh $(CI_STAGES) top-full pnr pnr-seeds

# Lint
# Every domain reset is released synchronously, so a unit may use it as a
# synchronous or an asynchronous reset, and the warning on mixed use is off.
# The fallback image is linted as well, because FALLBACK selects other logic in the flash controller.
lint:
	verilator --lint-only -Wall --timing -Wno-MULTITOP -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET $(SIM_ECP5) $(RTL_SRC)
	verilator --lint-only -Wall --timing -Wno-MULTITOP -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET -GFALLBACK=1 $(SIM_ECP5) $(RTL_SRC)

# Documents
docs:
	python3 tools/check_docs.py

# Unit benches, four at a time with each bench's output kept together
benches: bench-check
	$(MAKE) -j4 -k --output-sync=target $(addprefix bench-,$(BENCHES))

bench-check:
	@for makefile in tb/*/Makefile; do \
	  unit=$$(basename $$(dirname $$makefile)); \
	  if [[ " $(BENCHES) " != *" $$unit "* ]]; then \
	    echo "bench tb/$$unit is not listed in BENCHES"; exit 1; \
	  fi; \
	done

$(addprefix bench-,$(BENCHES)): bench-%:
	$(MAKE) -C tb/$*

# Model tests
model-tests:
	PYTHONPATH=model python3 -m pytest -q model/tests

# Top-level bench
include tb/top/top.mk

top-bench: top-short

# Planted bugs
mutation:
	bash flow/mutation/run.sh

# Synthesis
# The flat netlist is the one placed and routed. The hierarchical one only
# feeds the per-unit report and runs beside it.
synth: $(SYNTH_DIR)/utilization.md

# The folder name carries the content hash, so the sources are order-only and a
# fresh checkout with new dates reuses the netlist.
$(SYNTH_DIR)/files.f: | $(SYNTH_IN)
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(CELLS_BB) $(abspath $(RTL_SRC)) > $@

$(NETLIST): $(SYNTH_DIR)/files.f
	cd $(SYNTH_DIR) && yosys -q -l yosys.log -s $(CURDIR)/flow/synth.ys
	if grep -n "ABC: execution of command .* failed" $(SYNTH_DIR)/yosys.log; then rm $@; exit 1; fi

$(SYNTH_DIR)/units.json: $(SYNTH_DIR)/files.f flow/synth_units.ys
	cd $(SYNTH_DIR) && yosys -q -l units.log -s $(CURDIR)/flow/synth_units.ys

$(SYNTH_DIR)/utilization.md: flow/utilization.py flow/units.csv
	$(MAKE) -j2 $(NETLIST) $(SYNTH_DIR)/units.json
	python3 flow/utilization.py --netlist $(SYNTH_DIR)/units.json --flat $(NETLIST) --top $(TOP) \
	  --units flow/units.csv --sources $(SYNTH_DIR)/files.f --log $(SYNTH_DIR)/units.log --out $@

util: $(SYNTH_DIR)/utilization.md
	cat $<

# Verilog netlist for four-state simulation with the installed cell models
netlist-verilog: $(SYNTH_DIR)/$(TOP)_netlist.v

$(SYNTH_DIR)/$(TOP)_netlist.v: $(NETLIST)
	yosys -q -p "read_json $(NETLIST); write_verilog -noattr $@"

# Release runs on the netlist, outside CI
# Icarus needs the generated packages ahead of the packages that import them.
ICARUS_RTL := $(filter rtl/generated/%,$(RTL_PKG)) $(filter-out rtl/generated/%,$(RTL_PKG)) \
              $(filter-out $(RTL_PKG),$(RTL_SRC)) $(SIM_ECP5)

four-state: $(SYNTH_DIR)/$(TOP)_netlist.v
	bash tb/netlist/four_state.sh $(NETLIST) $< build/four-state/$(SYNTH_HASH) $(ICARUS_RTL)

netlist-smoke: $(SYNTH_DIR)/$(TOP)_netlist.v
	python3 tb/top/run.py short --netlist $< --jobs 1 --timeout 14400 --cases $$(python3 tb/netlist/shortest_case.py)

# Line coverage of the RTL by the short set, outside CI
coverage:
	python3 tb/top/run.py short --coverage --jobs 4
	python3 tools/coverage_report.py build/tb_top/runs/short/coverage.info --out build/coverage/coverage.md

# Fallback image
# The same sources and script with FALLBACK=1, which read_slang takes from files.f as a
# top-level parameter, so the working image's netlist keeps its path.
FALLBACK_DIR     := build/synth-fallback/$(SYNTH_HASH)
FALLBACK_NETLIST := $(FALLBACK_DIR)/$(TOP).json
FALLBACK_PACK    := build/pack-fallback/$(SYNTH_HASH)-$(call hash,$(LPF) flow/check_lpf.py flow/check_pack.py flow/check_copies.py flow/check_crossings.py)

synth-fallback: $(FALLBACK_NETLIST)

$(FALLBACK_DIR)/files.f: $(SYNTH_IN)
	mkdir -p $(FALLBACK_DIR)
	printf '%s\n' '-G FALLBACK=1' $(CELLS_BB) $(abspath $(RTL_SRC)) > $@

$(FALLBACK_NETLIST): $(FALLBACK_DIR)/files.f
	cd $(FALLBACK_DIR) && yosys -q -l yosys.log -s $(CURDIR)/flow/synth.ys
	if grep -n "ABC: execution of command .* failed" $(FALLBACK_DIR)/yosys.log; then rm $@; exit 1; fi

pack-fallback: $(FALLBACK_PACK)/pack.log

$(FALLBACK_PACK)/pack.log: $(FALLBACK_NETLIST) $(LPF)
	mkdir -p $(FALLBACK_PACK)
	python3 flow/check_lpf.py --netlist $(FALLBACK_NETLIST) --top $(TOP) --lpf $(LPF)
	python3 flow/check_copies.py --netlist $(FALLBACK_NETLIST) --top $(TOP)
	python3 flow/check_crossings.py --netlist $(FALLBACK_NETLIST) --top $(TOP) --out $(FALLBACK_PACK)/crossings.md
	nextpnr-ecp5 $(DEVICE) --json $(FALLBACK_NETLIST) --lpf $(LPF) --pack-only --log $(FALLBACK_PACK)/pack.tmp > /dev/null
	python3 flow/check_pack.py --log $(FALLBACK_PACK)/pack.tmp --out $(FALLBACK_PACK)/packed.md
	mv $(FALLBACK_PACK)/pack.tmp $@

# Both bitstreams and the flash image, outside CI
# The working image's route on the committed seed is taken from make pnr or make pnr-seeds when it is done.
images: $(NETLIST) $(FALLBACK_NETLIST)
	bash flow/images.sh $(NETLIST) $(FALLBACK_NETLIST) $(LPF) build/images/$(SYNTH_HASH) $(SEED) $(PNR_DIR)/seed$(SEED)

# Packing for the device
pack: $(PACK_DIR)/pack.log

$(PACK_DIR)/pack.log: $(NETLIST) $(LPF)
	mkdir -p $(PACK_DIR)
	python3 flow/check_lpf.py --netlist $(NETLIST) --top $(TOP) --lpf $(LPF)
	python3 flow/mutation/check_constraints.py --selftest $(LPF)
	python3 flow/check_copies.py --netlist $(NETLIST) --top $(TOP) --selftest
	python3 flow/check_crossings.py --netlist $(NETLIST) --top $(TOP) --selftest --out $(PACK_DIR)/crossings.md
	nextpnr-ecp5 $(DEVICE) --json $(NETLIST) --lpf $(LPF) --pack-only --log $(PACK_DIR)/pack.tmp > /dev/null
	python3 flow/check_pack.py --log $(PACK_DIR)/pack.tmp --out $(PACK_DIR)/packed.md
	mv $(PACK_DIR)/pack.tmp $@

# Placement and routing
PLACER ?= static
# The committed seed comes first, as the comparison takes the first log as the committed one.
SEEDS  := $(SEED) $(filter-out $(SEED),1 2 3 4)

pnr: $(PNR_DIR)/seed$(SEED)/done

$(PNR_DIR)/seed%/done: $(NETLIST) | $(LPF)
	PLACER=$(PLACER) bash flow/pnr.sh $(NETLIST) $(LPF) $(PNR_DIR)/seed$* $*

# Grade-7 baseline on two seeds
SEEDS7 := 1 2

$(PNR7_DIR)/seed%/done: $(NETLIST) | $(LPF)
	SPEED=7 PLACER=$(PLACER) bash flow/pnr.sh $(NETLIST) $(LPF) $(PNR7_DIR)/seed$* $*

pnr-grade7: $(NETLIST)
	$(MAKE) -k -j2 $(foreach s,$(SEEDS7),$(PNR7_DIR)/seed$(s)/done) || true
	python3 flow/timing_summary.py --compare $(foreach s,$(SEEDS7),$(PNR7_DIR)/seed$(s)/pnr.log) --out $(PNR7_DIR)/seeds.md
	cat $(PNR7_DIR)/seeds.md

# Run the seeds side by side, since nextpnr uses one core, and report all
pnr-seeds: $(NETLIST)
	$(MAKE) -k -j4 $(foreach s,$(SEEDS),$(PNR_DIR)/seed$(s)/done) || true
	python3 flow/timing_summary.py --compare $(foreach s,$(SEEDS),$(PNR_DIR)/seed$(s)/pnr.log) --out $(PNR_DIR)/seeds.md
	cat $(PNR_DIR)/seeds.md

# Hold check of the timing summary
# A two flip-flop design whose capture clock arrives late must fail hold in nextpnr, and the
# summary that every run uses must fail on it.
hold-probe:
	bash flow/hold_probe/run.sh build/hold_probe

# Out-of-context timing of one module
UNIT ?=
FREQ ?=
ooc:
	bash flow/ooc.sh "$(UNIT)" "$(FREQ)" build/ooc/$(UNIT)-$(call hash,$(RTL_SRC) flow/ooc.sh) $(RTL_SRC)

# Pin plan
pinplan:
	python3 tools/gen_pinplan.py --iodb $(IODB) --lpf $(LPF) --table doc/pinplan_table.rst

clean-build:
	rm -rf build/synth build/pack build/pnr build/ooc build/tb

# Report hand-off model check, outside CI
.PHONY: model
model:
	bash model/murphi/run.sh
