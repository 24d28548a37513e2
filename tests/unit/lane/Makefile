# Unit bench of lane_rx and lane_align (Verilator), with and without the Gray path model
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/lane
KIT_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
VERILATOR := verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY --timescale 1ps/10fs
RTL_DIR ?= $(ROOT)/rtl
RTL := $(ROOT)/rtl/rupert_pkg.sv $(RTL_DIR)/reset_sync.sv $(RTL_DIR)/clock_gate.sv $(RTL_DIR)/lane_rx.sv $(RTL_DIR)/lane_align.sv
TIMED_TESTS := skew0 skew4 wander overflow underflow retry dropout fast reset
RTL_TESTS := skew0 skew4 dropout
SEED ?= 1

.PHONY: all lane clean
all: lane

$(BUILD)/timed/Vlane_tb: lane_tb.sv sync_bit_path.sv $(RTL)
	@mkdir -p $(BUILD)/timed
	@$(VERILATOR) --Mdir $(BUILD)/timed --top-module lane_tb -o Vlane_tb $(RTL) sync_bit_path.sv $(KIT_SEQ) lane_tb.sv > $(BUILD)/build_$(notdir $(@D)).log 2>&1 || { tail -n 30 $(BUILD)/build_$(notdir $(@D)).log; exit 1; }

$(BUILD)/rtl/Vlane_tb: lane_tb.sv $(RTL_DIR)/sync_bit.sv $(RTL)
	@mkdir -p $(BUILD)/rtl
	@$(VERILATOR) --Mdir $(BUILD)/rtl --top-module lane_tb -o Vlane_tb $(RTL) $(RTL_DIR)/sync_bit.sv $(KIT_SEQ) lane_tb.sv > $(BUILD)/build_$(notdir $(@D)).log 2>&1 || { tail -n 30 $(BUILD)/build_$(notdir $(@D)).log; exit 1; }

lane: $(BUILD)/timed/Vlane_tb $(BUILD)/rtl/Vlane_tb
	@set -e; for t in $(TIMED_TESTS); do \
	  $(BUILD)/timed/Vlane_tb +test=$$t +seed=$(SEED) > $(BUILD)/timed_$$t.log; \
	  grep -q "^BENCH PASS" $(BUILD)/timed_$$t.log && ! grep -q "BENCH FAIL" $(BUILD)/timed_$$t.log || { echo "timed $$t: FAIL"; tail -n 20 $(BUILD)/timed_$$t.log; exit 1; }; \
	  echo "timed $$t: $$(grep '^blocks' $(BUILD)/timed_$$t.log) PASS"; \
	done
	@set -e; for t in $(RTL_TESTS); do \
	  $(BUILD)/rtl/Vlane_tb +test=$$t +seed=$(SEED) > $(BUILD)/rtl_$$t.log; \
	  grep -q "^BENCH PASS" $(BUILD)/rtl_$$t.log && ! grep -q "BENCH FAIL" $(BUILD)/rtl_$$t.log || { echo "rtl $$t: FAIL"; tail -n 20 $(BUILD)/rtl_$$t.log; exit 1; }; \
	  echo "rtl $$t: $$(grep '^blocks' $(BUILD)/rtl_$$t.log) PASS"; \
	done

clean:
	rm -rf $(BUILD)/timed $(BUILD)/rtl $(BUILD)/*.log
