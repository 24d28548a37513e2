# Congestion picture of the global route, included by the top Makefile

CONGESTION_BUILD := build/congestion
# the stage copy, or the flow's own result where the copy is missing
CONGESTION_ODB ?= $(firstword $(wildcard build/flow/results/5_1_grt.odb build/flow/results/asap7/rupert_trg/base/5_1_grt.odb) build/flow/results/5_1_grt.odb)
CONGESTION_PNG ?= $(CONGESTION_BUILD)/congestion.png
CONGESTION_CPU ?= 13-14
CONGESTION_THREADS ?= 2
CONGESTION_TIMEOUT ?= 1800
PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: congestion-picture congestion-picture-fails

congestion-picture:
	@mkdir -p $(CONGESTION_BUILD)
	@rm -f $(CONGESTION_BUILD)/tiles.csv $(CONGESTION_BUILD)/outlines.csv
	@CONGESTION_ODB=$(CONGESTION_ODB) CONGESTION_TILES=$(CONGESTION_BUILD)/tiles.csv CONGESTION_OUTLINES=$(CONGESTION_BUILD)/outlines.csv \
	  timeout $(CONGESTION_TIMEOUT) taskset -c $(CONGESTION_CPU) \
	  openroad -threads $(CONGESTION_THREADS) -no_splash -no_init -exit scripts/congestion_map.tcl \
	  > $(CONGESTION_BUILD)/congestion_map.log 2>&1; \
	status=$$?; \
	grep -E "^CONGESTION|ERROR" $(CONGESTION_BUILD)/congestion_map.log; \
	if [ $$status -ne 0 ]; then \
	  grep -q "^CONGESTION FAIL" $(CONGESTION_BUILD)/congestion_map.log || echo "CONGESTION FAIL: openroad exited $$status, see $(CONGESTION_BUILD)/congestion_map.log"; \
	  exit 1; \
	fi; \
	grep -q "^CONGESTION tiles" $(CONGESTION_BUILD)/congestion_map.log || { echo "CONGESTION FAIL: no summary in $(CONGESTION_BUILD)/congestion_map.log"; exit 1; }
	@mkdir -p $(dir $(CONGESTION_PNG))
	$(PYTHON_EXE) scripts/congestion_picture.py $(CONGESTION_BUILD)/tiles.csv $(CONGESTION_BUILD)/outlines.csv $(CONGESTION_PNG)

# The map must fail on a database that is not there.
congestion-picture-fails:
	@mkdir -p $(CONGESTION_BUILD)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) congestion-picture \
	    CONGESTION_ODB=$(CONGESTION_BUILD)/fails/missing.odb CONGESTION_BUILD=$(CONGESTION_BUILD)/fails \
	    > $(CONGESTION_BUILD)/fails.log 2>&1; then \
	  echo "FAIL: congestion-picture passed a missing database"; exit 1; \
	elif grep -E "^CONGESTION FAIL: no database" $(CONGESTION_BUILD)/fails.log; then \
	  echo "PASS: congestion-picture rejects a missing database"; \
	else \
	  echo "FAIL: congestion-picture failed for another reason"; tail -5 $(CONGESTION_BUILD)/fails.log; exit 1; \
	fi
