# Pin order for the top level, included by the top Makefile

FLOW_BUILD ?= build/flow
PIN_ORDER_ODB ?= $(FLOW_BUILD)/results/6_final.odb
PIN_ORDER_NETLIST ?= $(FLOW_BUILD)/results/1_synth.v
PIN_ORDER_RST ?= doc/pin_order.rst
PIN_ORDER_BUILD ?= build/integration
PIN_ORDER_CPU ?= 13
# the run that built the database, named in the document
PIN_ORDER_RUN ?= r11
PIN_ORDER_TIMEOUT ?= 600
PIN_ORDER_OPENROAD = timeout $(PIN_ORDER_TIMEOUT) taskset -c $(PIN_ORDER_CPU) openroad -threads 1 -no_splash -no_init -exit

.PHONY: pin-order pin-order-fails

# Passes only on the script's PASS line and a zero exit; a crash or a
# time-out without a FAIL line gets one here.
pin-order:
	@mkdir -p $(PIN_ORDER_BUILD)
	@set -o pipefail; \
	if CHECK_ODB=$(PIN_ORDER_ODB) PIN_ORDER_NETLIST=$(PIN_ORDER_NETLIST) PIN_ORDER_RST=$(PIN_ORDER_RST) \
	    PIN_ORDER_RUN=$(PIN_ORDER_RUN) PIN_ORDER_COMMIT=$$(git rev-parse --short HEAD) \
	    $(PIN_ORDER_OPENROAD) scripts/pin_order.tcl 2>&1 | tee $(PIN_ORDER_BUILD)/pin_order.log; then \
	  grep -q "^PIN_ORDER PASS" $(PIN_ORDER_BUILD)/pin_order.log || { echo "PIN_ORDER FAIL: no verdict in $(PIN_ORDER_BUILD)/pin_order.log"; exit 1; }; \
	else \
	  status=$$?; \
	  grep -q "^PIN_ORDER FAIL" $(PIN_ORDER_BUILD)/pin_order.log || echo "PIN_ORDER FAIL: openroad exited $$status"; \
	  exit 1; \
	fi

# $(1) case, $(2) database, $(3) text of the expected FAIL line
define pin_order_rejects
	@rm -f $(PIN_ORDER_BUILD)/fails/$(1).rst
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pin-order \
	    PIN_ORDER_ODB=$(2) PIN_ORDER_RST=$(PIN_ORDER_BUILD)/fails/$(1).rst PIN_ORDER_BUILD=$(PIN_ORDER_BUILD)/fails/$(1) \
	    > $(PIN_ORDER_BUILD)/fails/$(1).log 2>&1; then \
	  echo "FAIL: pin-order passed $(1)"; exit 1; \
	elif [ -e $(PIN_ORDER_BUILD)/fails/$(1).rst ]; then \
	  echo "FAIL: pin-order wrote a table for $(1)"; exit 1; \
	elif grep -E "^PIN_ORDER FAIL: .*$(3)" $(PIN_ORDER_BUILD)/fails/$(1).log; then \
	  echo "PASS: pin-order rejects $(1)"; \
	else \
	  echo "FAIL: pin-order failed on $(1) for another reason"; tail -5 $(PIN_ORDER_BUILD)/fails/$(1).log; exit 1; \
	fi
endef

# The table must not be written from a database that is missing, or from one
# that has lost a port of the netlist (trig_valid taken out of a copy).
pin-order-fails:
	@mkdir -p $(PIN_ORDER_BUILD)/fails
	$(call pin_order_rejects,missing_database,$(PIN_ORDER_BUILD)/fails/missing.odb,no database)
	@printf '%s\n' \
	  'read_db $(PIN_ORDER_ODB)' \
	  'odb::dbBTerm_destroy [[ord::get_db_block] findBTerm trig_valid]' \
	  'write_db $(PIN_ORDER_BUILD)/fails/no_trig_valid.odb' \
	  > $(PIN_ORDER_BUILD)/fails/drop_port.tcl
	$(PIN_ORDER_OPENROAD) $(PIN_ORDER_BUILD)/fails/drop_port.tcl > $(PIN_ORDER_BUILD)/fails/drop_port.log 2>&1
	$(call pin_order_rejects,missing_port,$(PIN_ORDER_BUILD)/fails/no_trig_valid.odb,trig_valid is in the netlist but not in the database)
	@rm -f $(PIN_ORDER_BUILD)/fails/no_trig_valid.odb
