# Host unit benches

ROOT    := $(abspath ../..)
OUT     := $(ROOT)/build/tb/host
BENCHES := async_fifo_tb bit_sync_tb skid_buffer_tb report_store_tb host_port_tb pll_model_tb lost_reports_tb

COMMON  := $(addprefix $(ROOT)/rtl/common/,reset_sync.sv bit_sync.sv pulse_sync.sv async_fifo.sv skid_buffer.sv)
VFLAGS  := --binary --timing --timescale 1ns/1ps -Wno-INITIALDLY -Wno-SYNCASYNCNET -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -j 4

async_fifo_tb_SRC := $(COMMON) async_fifo_tb.sv
bit_sync_tb_SRC   := $(ROOT)/rtl/common/bit_sync.sv bit_sync_tb.sv
skid_buffer_tb_SRC := $(ROOT)/rtl/common/skid_buffer.sv skid_buffer_tb.sv
host_port_tb_SRC  := $(ROOT)/sim/ecp5/ODDRX1F.v $(COMMON) $(ROOT)/rtl/host/lost_reports.sv \
                     $(addprefix $(ROOT)/rtl/host/,report_sender.sv report_store.sv rgmii_tx.sv host_port.sv) \
                     $(ROOT)/rtl/hostrx/frame_tx.sv \
                     host_port_tb.sv
host_port_tb_ARGS := +frames=$(OUT)/host_port_frames.hex
pll_model_tb_SRC  := $(ROOT)/sim/ecp5/EHXPLLL.v pll_model_tb.sv
report_store_tb_SRC := $(ROOT)/rtl/host/report_store.sv report_store_tb.sv
lost_reports_tb_SRC := $(ROOT)/rtl/host/lost_reports.sv lost_reports_tb.sv

.PHONY: all $(BENCHES) host_port_frames lost_reports_mutant lost_reports_host_mutants
all: async_fifo_tb bit_sync_tb skid_buffer_tb report_store_tb host_port_frames pll_model_tb lost_reports_tb lost_reports_mutant \
     lost_reports_host_mutants

# The bench must fail when one expected slot count is wrong
lost_reports_mutant: lost_reports_tb
	@echo "--- lost_reports_tb with a wrong expected slot count"
	$(OUT)/lost_reports_tb/Vlost_reports_tb +verilator+quiet +mutate | tee $(OUT)/lost_reports_mutant.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(OUT)/lost_reports_mutant.log | tail -n 1 | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$'
	grep -qxF 'FAIL slots 3 and 4 flagged with their own table' $(OUT)/lost_reports_mutant.log

# The host reset groups must fail on each copy of lost_reports below, with the check named
# The unit's own assertions would stop the run first, so their limit is raised.
HOST_MUTANTS := not_kept left_in_reset

not_kept_SED       := s/assign store_released = store_was_reset && !store_reset;/assign store_released = rst;/
not_kept_FAIL      := FAIL first report after the host reset formed again from the oldest position
left_in_reset_SED  := s/frame_left\( *\)<= flagged_left;/frame_left\1<= flagged_left \&\& !store_reset;/
left_in_reset_FAIL := FAIL frame left in the cycle of the host reset not repeated

lost_reports_host_mutants: $(addprefix lost_reports_host_mutant_,$(HOST_MUTANTS))

lost_reports_host_mutant_%:
	@echo "--- lost_reports_tb with the $* mutant of lost_reports"
	mkdir -p $(OUT)/mutant_$*
	rm -rf $(OUT)/mutant_$*/obj
	sed -e '$($*_SED)' $(ROOT)/rtl/host/lost_reports.sv >$(OUT)/mutant_$*/lost_reports.sv
	! cmp -s $(ROOT)/rtl/host/lost_reports.sv $(OUT)/mutant_$*/lost_reports.sv
	verilator $(VFLAGS) --top-module lost_reports_tb -Mdir $(OUT)/mutant_$*/obj $(OUT)/mutant_$*/lost_reports.sv \
	  lost_reports_tb.sv >$(OUT)/mutant_$*.build.log 2>&1 || { cat $(OUT)/mutant_$*.build.log; exit 1; }
	$(OUT)/mutant_$*/obj/Vlost_reports_tb +verilator+quiet +verilator+error+limit+1000000 | tee $(OUT)/mutant_$*.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(OUT)/mutant_$*.log | tail -n 1 | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$'
	grep -qxF '$($*_FAIL)' $(OUT)/mutant_$*.log

$(BENCHES):
	@echo "--- $@"
	mkdir -p $(OUT)
	rm -rf $(OUT)/$@
	verilator $(VFLAGS) --top-module $@ -Mdir $(OUT)/$@ $($@_SRC) >$(OUT)/$@.build.log 2>&1 || { cat $(OUT)/$@.build.log; exit 1; }
	$(OUT)/$@/V$@ +verilator+quiet $($@_ARGS) | tee $(OUT)/$@.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(OUT)/$@.log | tail -n 1 | grep -Eq '^[1-9][0-9]* passed, [0-9]+ failed$$'
	test -f known_misses.txt && ! grep -vE '^(#.*|[a-z_]+ \| [^|]+ \| [^|]+)$$' known_misses.txt
	sed -n 's/^FAIL //p' $(OUT)/$@.log | sort >$(OUT)/$@.failed
	sed -n 's/^$@ | \([^|]*[^ |]\) | .*$$/\1/p' known_misses.txt | sort | diff - $(OUT)/$@.failed \
	  || { echo "$@: failed checks differ from known_misses.txt (< listed but passed, > failed but not listed)"; exit 1; }

# Compare the frames with the model's framing, each of the two host resets cuts one frame
host_port_frames: host_port_tb
	PYTHONPATH=$(ROOT)/model python3 check_frames.py $(OUT)/host_port_frames.hex 2
