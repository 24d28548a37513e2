# Unit testbench of fit_residual, fit_accum and fit_solve
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/fit/tb
SOURCES := $(ROOT)/rtl/rupert_pkg.sv $(ROOT)/rtl/fit_residual.sv $(ROOT)/rtl/fit_accum.sv \
           $(ROOT)/rtl/fit_solve.sv fit_tb.sv
SEED ?= 1

.PHONY: test build
test: build
	$(BUILD)/Vfit_tb +test=residual +seed=$(SEED) | tail -3
	$(BUILD)/Vfit_tb +test=solver +seed=$(SEED) | tail -3
	$(BUILD)/Vfit_tb +test=system +seed=$(SEED) | tail -4

build: $(BUILD)/Vfit_tb

$(BUILD)/Vfit_tb: $(SOURCES)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module fit_tb \
	  --Mdir $(BUILD) -o Vfit_tb $(SOURCES)
