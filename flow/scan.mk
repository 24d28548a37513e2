# Scan shift flush of the final netlist, included by the top Makefile

SCAN_NETLIST ?= build/flow/results/6_final.v
SCAN_CPUS ?= 8-9
SCAN_JOBS ?= 2
SCAN_FLUSH = taskset -c $(SCAN_CPUS) env SCAN_JOBS=$(SCAN_JOBS) bash scripts/scan_flush.sh
SCAN_FAULTS := build/scan/faults

.PHONY: scan-flush scan-flush-fails

scan-flush:
	$(SCAN_FLUSH) $(SCAN_NETLIST)

# The flush must fail on two broken copies: chain 3 with the middle flop's SI
# tied low, which the trace sees too, and chain 5 with the middle flop's SE tied
# low, which only the simulation sees.
# $(1) chain, $(2) pin
define scan_fault
	@mkdir -p $(SCAN_FAULTS)
	taskset -c $(SCAN_CPUS) python3 tests/scan/break_chain.py $(SCAN_NETLIST) \
	  $(SCAN_FAULTS)/chain$(1)_$(2)_low.v --chain $(1) --pin $(2)
	@if $(SCAN_FLUSH) $(SCAN_FAULTS)/chain$(1)_$(2)_low.v > $(SCAN_FAULTS)/chain$(1)_$(2)_low.log 2>&1; then \
	  cat $(SCAN_FAULTS)/chain$(1)_$(2)_low.log; \
	  echo "FAIL: the flush passed chain $(1) with $(2) tied low"; exit 1; \
	elif grep -q "^chain $(1) .*MISS$$" $(SCAN_FAULTS)/chain$(1)_$(2)_low.log && \
	     grep -q "^SCAN FLUSH FAIL .*chain $(1) " $(SCAN_FAULTS)/chain$(1)_$(2)_low.log; then \
	  grep -E "^(chain|time|SCAN FLUSH)" $(SCAN_FAULTS)/chain$(1)_$(2)_low.log; \
	  echo "PASS: the flush rejects chain $(1) with $(2) tied low"; \
	else \
	  cat $(SCAN_FAULTS)/chain$(1)_$(2)_low.log; \
	  echo "FAIL: the flush failed for another reason"; exit 1; \
	fi
endef

scan-flush-fails:
	$(call scan_fault,3,SI)
	$(call scan_fault,5,SE)
