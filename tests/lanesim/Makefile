# Lane simulation of rupert_trg (Verilator, cores 10 and 11)
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/lanesim
CORES ?= 10-11
PYTHON ?= python3
RUN := taskset -c $(CORES)
VERILATOR := $(RUN) verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ps/10fs

# RTL in the order of design.json, package first
RTL := $(addprefix $(ROOT)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROOT)/design.json))
MODELS := fakeram_256x64.sv ICGx1_ASAP7_75t_R.sv
BENCH := lanesim_pkg.sv lane_source.sv $(ROOT)/tb/ring_master.sv lanesim_tb.sv
SIM := $(BUILD)/obj/Vlanesim_tb
CYCLES ?= 40000

.PHONY: all run fails clean
all: run

$(SIM): $(RTL) $(MODELS) $(BENCH)
	@test -n "$(RTL)" || { echo "LANESIM FAIL no RTL list in design.json"; exit 1; }
	@mkdir -p $(BUILD)/obj
	@$(VERILATOR) --Mdir $(BUILD)/obj --top-module lanesim_tb -o Vlanesim_tb $(RTL) $(MODELS) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(BUILD)/build.log; echo "LANESIM FAIL build"; exit 1; }

# The run passes only with its PASS line and no FAIL line; the report
# script then turns the per-cycle CSV into the occupancy table.
run: $(SIM)
	@$(RUN) $(SIM) +cycles=$(CYCLES) +csv=$(BUILD)/lanesim.csv > $(BUILD)/lanesim.log 2>&1; status=$$?; \
	grep -e '^LANESIM' -e 'walltime' $(BUILD)/lanesim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^LANESIM PASS' $(BUILD)/lanesim.log || grep -q '^LANESIM FAIL' $(BUILD)/lanesim.log; then \
	  echo "LANESIM FAIL run: exit $$status, see $(BUILD)/lanesim.log"; exit 1; \
	fi
	@$(PYTHON) lanesim_report.py $(BUILD)/lanesim.csv $(BUILD)/lanesim.log > $(BUILD)/report.rst
	@cat $(BUILD)/report.rst

# Bad inputs: lane 3 six words behind lane 0, wander of twice the
# tolerance, and a template whose pair of tones does occur in the stream.
# Each must end in a LANESIM FAIL line from the design's behaviour and a
# non-zero exit; a FAIL on the stimulus alone is not enough.
fails: $(SIM)
	@set -e; for bad in "late_skew_words=6" "wander_ps=1500" "first_entry_tone=0"; do \
	  log=$(BUILD)/fails_$${bad%%=*}.log; \
	  if $(RUN) $(SIM) +cycles=$(CYCLES) +$$bad > $$log 2>&1; then \
	    echo "lanesim-fails: +$$bad exited 0"; exit 1; \
	  fi; \
	  grep '^LANESIM FAIL' $$log | grep -v 'FAIL stimulus' | grep -qv 'failed checks' \
	    || { echo "lanesim-fails: +$$bad gave no LANESIM FAIL line from the design's behaviour"; exit 1; }; \
	  echo "+$$bad:"; grep '^LANESIM FAIL' $$log | head -n 8; \
	done; \
	echo "lanesim-fails: every bad input reported LANESIM FAIL"

clean:
	rm -rf $(BUILD)/obj $(BUILD)/*.log $(BUILD)/*.csv $(BUILD)/report.rst
