# Unit benches of template_compare, trigger_out, the holdoff and trend_log (Verilator)
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/compare
VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps
RTL_DIR ?= $(ROOT)/rtl
RTL := $(ROOT)/rtl/rupert_pkg.sv $(RTL_DIR)/template_compare.sv $(RTL_DIR)/trigger_out.sv
TESTS := overlap tolerance extremes short clears random full learn count

HOLDOFF_TESTS := boundaries writes back random reset saturation

.PHONY: all compare holdoff trend clean
all: compare holdoff trend

$(BUILD)/compare/Vcompare_tb: compare_tb.sv clock_gate_model.sv sram_model.sv $(RTL)
	mkdir -p $(BUILD)/compare
	$(VERILATOR) --Mdir $(BUILD)/compare --top-module compare_tb -o Vcompare_tb $(RTL) clock_gate_model.sv sram_model.sv compare_tb.sv

$(BUILD)/trend/Vtrend_log_tb: trend_log_tb.sv $(ROOT)/rtl/rupert_pkg.sv $(ROOT)/rtl/trend_log.sv
	mkdir -p $(BUILD)/trend
	$(VERILATOR) --Mdir $(BUILD)/trend --top-module trend_log_tb -o Vtrend_log_tb $(ROOT)/rtl/rupert_pkg.sv $(ROOT)/rtl/trend_log.sv trend_log_tb.sv

$(BUILD)/holdoff/Vholdoff_tb: holdoff_tb.sv $(ROOT)/rtl/rupert_pkg.sv $(RTL_DIR)/trigger_out.sv
	mkdir -p $(BUILD)/holdoff
	$(VERILATOR) --Mdir $(BUILD)/holdoff --top-module holdoff_tb -o Vholdoff_tb $(ROOT)/rtl/rupert_pkg.sv $(RTL_DIR)/trigger_out.sv holdoff_tb.sv

holdoff: $(BUILD)/holdoff/Vholdoff_tb
	@set -e; for t in $(HOLDOFF_TESTS); do \
	  $(BUILD)/holdoff/Vholdoff_tb +test=$$t +seed=$(or $(SEED),1) > $(BUILD)/holdoff_$$t.log; \
	  { grep -q "^BENCH PASS" $(BUILD)/holdoff_$$t.log && ! grep -q "BENCH FAIL" $(BUILD)/holdoff_$$t.log; } || { echo "holdoff $$t: FAIL"; tail -n 20 $(BUILD)/holdoff_$$t.log; exit 1; }; \
	  echo "holdoff $$t: $$(grep '^cycles' $(BUILD)/holdoff_$$t.log) PASS"; \
	done

compare: $(BUILD)/compare/Vcompare_tb
	@set -e; for t in $(TESTS); do \
	  $(BUILD)/compare/Vcompare_tb +test=$$t +seed=$(or $(SEED),1) > $(BUILD)/compare_$$t.log; \
	  { grep -q "^BENCH PASS" $(BUILD)/compare_$$t.log && ! grep -q "BENCH FAIL" $(BUILD)/compare_$$t.log; } || { echo "compare $$t: FAIL"; tail -n 20 $(BUILD)/compare_$$t.log; exit 1; }; \
	  echo "compare $$t: $$(grep records $(BUILD)/compare_$$t.log) PASS"; \
	done

trend: $(BUILD)/trend/Vtrend_log_tb
	@set -e; for s in 1 2 3; do \
	  $(BUILD)/trend/Vtrend_log_tb +seed=$$s > $(BUILD)/trend_$$s.log; \
	  { grep -q "^BENCH PASS" $(BUILD)/trend_$$s.log && ! grep -q "BENCH FAIL" $(BUILD)/trend_$$s.log; } || { echo "trend seed $$s: FAIL"; tail -n 20 $(BUILD)/trend_$$s.log; exit 1; }; \
	  echo "trend seed $$s: $$(grep writes $(BUILD)/trend_$$s.log) PASS"; \
	done

clean:
	rm -rf $(BUILD)/compare $(BUILD)/holdoff $(BUILD)/trend $(BUILD)/*.log
