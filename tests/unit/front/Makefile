# Unit benches of the crossing front end (Verilator)
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/front
VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style
PKG := $(ROOT)/rtl/rupert_pkg.sv
BENCHES := crossing_detect crossing_interp crossing_time freq_recip pipe_delay

.PHONY: all $(BENCHES)

all: $(BENCHES)

$(BENCHES):
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module $@_tb --Mdir $(BUILD)/$@ -o $@_tb $(PKG) $(ROOT)/rtl/$@.sv $@_tb.sv > $(BUILD)/$@.build.log 2>&1 || (tail -20 $(BUILD)/$@.build.log; exit 1)
	$(BUILD)/$@/$@_tb > $(BUILD)/$@.log
	grep -E "^UNIT" $(BUILD)/$@.log
	grep -q "^UNIT PASS" $(BUILD)/$@.log
