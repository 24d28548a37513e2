# Unit testbench of fit_residual, fit_accum and fit_solve
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/fit3/tb
SOURCES := $(ROOT)/rtl/rupert_pkg.sv $(ROOT)/rtl/fit_residual.sv $(ROOT)/rtl/fit_accum.sv \
           $(ROOT)/rtl/fit_solve.sv fit_tb.sv
SEED ?= 1

.PHONY: test build
test: build
	@for run in residual solver system; do \
	  $(BUILD)/Vfit_tb +test=$$run +seed=$(SEED) > $(BUILD)/$$run.$(SEED).log; \
	  grep -v '^-' $(BUILD)/$$run.$(SEED).log | tail -3; \
	  grep -v '^-' $(BUILD)/$$run.$(SEED).log | tail -1 | grep -q '^BENCH PASS$$' || exit 1; \
	done

build: $(BUILD)/Vfit_tb

$(BUILD)/Vfit_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module fit_tb \
	  --Mdir $(BUILD) -o Vfit_tb $(SOURCES)
