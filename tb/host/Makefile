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

.PHONY: all $(BENCHES) host_port_frames lost_reports_mutant
all: async_fifo_tb bit_sync_tb skid_buffer_tb report_store_tb host_port_frames pll_model_tb lost_reports_tb lost_reports_mutant

# The bench must fail when one expected slot count is wrong
lost_reports_mutant: lost_reports_tb
	@echo "--- lost_reports_tb with a wrong expected slot count"
	$(OUT)/lost_reports_tb/Vlost_reports_tb +verilator+quiet +mutate | tee $(OUT)/lost_reports_mutant.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(OUT)/lost_reports_mutant.log | tail -n 1 | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$'

$(BENCHES):
	@echo "--- $@"
	mkdir -p $(OUT)
	rm -rf $(OUT)/$@
	verilator $(VFLAGS) --top-module $@ -Mdir $(OUT)/$@ $($@_SRC) >$(OUT)/$@.build.log 2>&1 || { cat $(OUT)/$@.build.log; exit 1; }
	$(OUT)/$@/V$@ +verilator+quiet $($@_ARGS) | tee $(OUT)/$@.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(OUT)/$@.log | tail -n 1 | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'

# Compare the frames with the model's framing, each of the two host resets cuts one frame
host_port_frames: host_port_tb
	PYTHONPATH=$(ROOT)/model python3 check_frames.py $(OUT)/host_port_frames.hex 2
