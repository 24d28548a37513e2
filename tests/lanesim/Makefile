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

.PHONY: all run fails netlist netlist-fails clean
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

# Gate-level run: the same bench on a netlist, with the u_lane_align probes
# taken from the registers behind them. The cell models are the scan flush's,
# made from the Liberty files, and the flush is run first where they are missing.
NETLIST ?= $(ROOT)/build/flow/results/6_final.v
NETLIST_CORES ?= 12
NETLIST_CYCLES ?= $(CYCLES)
NETLIST_ARGS ?=
NETLIST_TIMEOUT ?= 3600
NETLIST_OPT ?= -O1
NETLIST_BUILD ?= $(BUILD)/netlist
NETLIST_TIE_LOW ?=
NETLIST_RUN := timeout $(NETLIST_TIMEOUT) taskset -c $(NETLIST_CORES)
CELLS := $(ROOT)/build/scan/cells
NETLIST_MODELS := $(CELLS)/liberty_cells.v $(CELLS)/clock_gate_cells.v fakeram_256x64.sv
NETLIST_SIM := $(NETLIST_BUILD)/obj/Vlanesim_tb

$(CELLS)/liberty_cells.v $(CELLS)/clock_gate_cells.v &:
	@mkdir -p $(NETLIST_BUILD)
	cd $(ROOT) && taskset -c $(NETLIST_CORES) bash scripts/scan_flush.sh $(NETLIST) > $(NETLIST_BUILD)/scan_flush.log 2>&1 \
	  || { tail -n 5 $(NETLIST_BUILD)/scan_flush.log; echo "LANESIM FAIL netlist: no cell models from the scan flush"; exit 1; }

$(NETLIST_BUILD)/netlist.v: $(NETLIST) $(NETLIST_MODELS) netlist_probes.py $(ROOT)/scripts/scan_chains.py
	@mkdir -p $(NETLIST_BUILD)
	@taskset -c $(NETLIST_CORES) $(PYTHON) netlist_probes.py $(NETLIST) $(NETLIST_BUILD)/netlist.tmp.v $(NETLIST_BUILD)/lanesim_probes.svh \
	  --models $(NETLIST_MODELS) $(if $(NETLIST_TIE_LOW),--tie-low '$(NETLIST_TIE_LOW)')
	@mv $(NETLIST_BUILD)/netlist.tmp.v $@

# Optimized at -O1, because the run is long and -Os takes far longer to build.
$(NETLIST_SIM): $(NETLIST_BUILD)/netlist.v $(BENCH)
	@mkdir -p $(NETLIST_BUILD)/obj
	@start=$$(date +%s); \
	$(NETLIST_RUN) verilator --binary --timing -j 1 --threads 1 -fno-dfg -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ps/10fs \
	  -DLANESIM_NETLIST -I$(NETLIST_BUILD) -MAKEFLAGS OPT_FAST=$(NETLIST_OPT) -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
	  --Mdir $(NETLIST_BUILD)/obj --top-module lanesim_tb -o Vlanesim_tb \
	  $(NETLIST_MODELS) $(NETLIST_BUILD)/netlist.v $(BENCH) > $(NETLIST_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(NETLIST_BUILD)/build.log; echo "LANESIM FAIL netlist build"; exit 1; }; \
	echo "LANESIM netlist build $$(( $$(date +%s) - start )) s" | tee $(NETLIST_BUILD)/build_time.txt

netlist: $(NETLIST_SIM)
	@start=$$(date +%s); \
	$(NETLIST_RUN) $(NETLIST_SIM) +cycles=$(NETLIST_CYCLES) $(NETLIST_ARGS) +csv=$(NETLIST_BUILD)/lanesim.csv > $(NETLIST_BUILD)/lanesim.log 2>&1; status=$$?; \
	echo "LANESIM netlist run $$(( $$(date +%s) - start )) s, exit $$status, $(NETLIST_CYCLES) cycles $(NETLIST_ARGS)" >> $(NETLIST_BUILD)/lanesim.log; \
	grep -e '^LANESIM' -e 'walltime' $(NETLIST_BUILD)/lanesim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^LANESIM PASS' $(NETLIST_BUILD)/lanesim.log || grep -q '^LANESIM FAIL' $(NETLIST_BUILD)/lanesim.log; then \
	  echo "LANESIM FAIL netlist run: exit $$status, see $(NETLIST_BUILD)/lanesim.log"; exit 1; \
	fi

# A broken copy, with bit 2 of lane 1's Gray write pointer tied low at the
# flop's D pin, must end in a LANESIM FAIL line from the design's behaviour.
NETLIST_FAULT := \u_lane_align.g_lane_rx[1].u_lane_rx.write_gray_q[2]/D
netlist-fails:
	@if $(MAKE) --no-print-directory netlist NETLIST_BUILD=$(BUILD)/netlist_fails NETLIST_TIE_LOW='$(NETLIST_FAULT)' \
	    > $(BUILD)/netlist_fails.log 2>&1; then \
	  echo "lanesim-netlist-fails: the netlist with $(NETLIST_FAULT) tied low passed"; exit 1; \
	fi; \
	grep '^LANESIM FAIL' $(BUILD)/netlist_fails/lanesim.log 2>/dev/null | grep -v 'FAIL stimulus' | grep -qv 'failed checks' \
	  || { tail -n 5 $(BUILD)/netlist_fails.log; echo "lanesim-netlist-fails: no LANESIM FAIL line from the design's behaviour"; exit 1; }; \
	grep '^LANESIM FAIL' $(BUILD)/netlist_fails/lanesim.log | head -n 8; \
	echo "lanesim-netlist-fails: the netlist with $(NETLIST_FAULT) tied low reported LANESIM FAIL"

clean:
	rm -rf $(BUILD)/obj $(BUILD)/*.log $(BUILD)/*.csv $(BUILD)/report.rst $(BUILD)/netlist $(BUILD)/netlist_fails
