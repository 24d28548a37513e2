# Hand-off views of the routed block for the top level, included by the top Makefile

FLOW_BUILD ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_ODB ?= $(FLOW_BUILD)/results/6_final.odb
HANDOFF_GDS ?= $(FLOW_BUILD)/results/6_final.gds
HANDOFF_CPU ?= 14
HANDOFF_JOBS ?= 1
HANDOFF_TIMEOUT ?= 900

HANDOFF_ENV = FLOW_HOME=$(FLOW_HOME) CHECK_ODB=$(HANDOFF_ODB) CHECK_BUILD=$(HANDOFF_WORK) HANDOFF_DIR=$(HANDOFF)
HANDOFF_RUN = timeout $(HANDOFF_TIMEOUT) taskset -c $(HANDOFF_CPU)
HANDOFF_OPENROAD = openroad -threads 1 -no_splash -no_init -exit
HANDOFF_STA = sta -no_splash -exit

HANDOFF_MODEL_NAMES = func_ss func_tt func_ff shift_ss

# A step passes only on its own PASS line and a zero exit. A crash or a
# time-out without a FAIL line gets one here.
# $(1) step, $(2) settings, $(3) command
define handoff_step
	@mkdir -p $(HANDOFF)/logs
	@start=$$(date +%s); \
	if env $(HANDOFF_ENV) $(2) $(HANDOFF_RUN) $(3) > $(HANDOFF)/logs/$(1).log 2>&1; then \
	  grep '^HANDOFF' $(HANDOFF)/logs/$(1).log; \
	  grep -q '^HANDOFF PASS' $(HANDOFF)/logs/$(1).log || { echo "HANDOFF FAIL: $(1): no verdict in $(HANDOFF)/logs/$(1).log"; exit 1; }; \
	else \
	  status=$$?; \
	  grep '^HANDOFF' $(HANDOFF)/logs/$(1).log; \
	  grep -q '^HANDOFF FAIL' $(HANDOFF)/logs/$(1).log || { tail -5 $(HANDOFF)/logs/$(1).log; echo "HANDOFF FAIL: $(1): exited $$status (124 is the time-out)"; }; \
	  exit 1; \
	fi; \
	echo "HANDOFF $(1): $$(( $$(date +%s) - start )) s"
endef

# The read-back must exit non-zero with a FAIL line that names the expected miss.
# $(1) case, $(2) settings, $(3) command, $(4) text of the miss
define handoff_expect_fail
	@if env $(HANDOFF_ENV) $(2) $(HANDOFF_RUN) $(3) > $(HANDOFF)/fails/$(1).log 2>&1; then \
	  echo "FAIL: the read-back passed $(1)"; exit 1; \
	elif grep -E "^HANDOFF FAIL: .*$(4)" $(HANDOFF)/fails/$(1).log; then \
	  echo "PASS: the read-back rejects $(1)"; \
	else \
	  echo "FAIL: the read-back failed on $(1) for another reason"; tail -5 $(HANDOFF)/fails/$(1).log; exit 1; \
	fi
endef

.PHONY: handoff handoff-read handoff-fails
.PHONY: handoff-gds handoff-layout handoff-sdc-func handoff-sdc-shift $(addprefix handoff-model-,$(HANDOFF_MODEL_NAMES))
.PHONY: handoff-read-gds handoff-read-lef handoff-read-models $(addprefix handoff-read-model-,$(HANDOFF_MODEL_NAMES)) handoff-read-ss handoff-read-tt handoff-read-ff handoff-read-shift handoff-read-power

handoff:
	@test -s $(HANDOFF_ODB) || { echo "HANDOFF FAIL: no routed database at $(HANDOFF_ODB)"; exit 1; }
	@mkdir -p $(HANDOFF)
	@rm -rf $(HANDOFF)/logs
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) -f $(firstword $(MAKEFILE_LIST)) handoff-read
	@ls -l $(HANDOFF)/rupert_trg*
	@echo "make handoff: every view of $(HANDOFF_ODB) written to $(HANDOFF) and read back"

handoff-read: handoff-read-gds handoff-read-lef handoff-read-models handoff-read-ss handoff-read-tt handoff-read-ff handoff-read-shift handoff-read-power

# views

handoff-gds:
	@mkdir -p $(HANDOFF)
	@test -s $(HANDOFF_GDS) || { echo "HANDOFF FAIL: no GDS at $(HANDOFF_GDS)"; exit 1; }
	cp $(HANDOFF_GDS) $(HANDOFF)/rupert_trg.gds

handoff-layout:
	$(call handoff_step,layout,,$(HANDOFF_OPENROAD) scripts/handoff_layout.tcl)

$(addprefix handoff-model-,$(HANDOFF_MODEL_NAMES)): handoff-model-%: handoff-layout
	$(call handoff_step,model_$*,VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)),$(HANDOFF_OPENROAD) scripts/handoff_model.tcl)

handoff-sdc-func handoff-sdc-shift: handoff-sdc-%: handoff-layout
	$(call handoff_step,sdc_$*,VIEW_MODE=$*,$(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl)

# read-back, each with the tool of the top level

handoff-read-gds: handoff-gds
	$(call handoff_step,read_gds,,$(PYTHON_EXE) scripts/handoff_read_gds.py $(HANDOFF)/rupert_trg.gds $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt flow/config.mk)

handoff-read-lef: handoff-layout
	$(call handoff_step,read_lef,HANDOFF_LEF=$(HANDOFF)/rupert_trg.lef,$(HANDOFF_OPENROAD) scripts/handoff_read_lef.tcl)

# One model per session: OpenSTA takes a second library with the same cell
# for another corner of the first and warns at every arc they don't share.
handoff-read-models: $(addprefix handoff-read-model-,$(HANDOFF_MODEL_NAMES))

$(addprefix handoff-read-model-,$(HANDOFF_MODEL_NAMES)): handoff-read-model-%: handoff-model-%
	$(call handoff_step,read_model_$*,HANDOFF_MODEL=$(HANDOFF)/rupert_trg_$*.lib,$(HANDOFF_STA) scripts/handoff_read_model.tcl)

handoff-read-ss: handoff-layout handoff-sdc-func
	$(call handoff_step,read_ss,VIEW_CORNER=SS HANDOFF_NETLIST=$(HANDOFF)/rupert_trg.v HANDOFF_SPEF=$(HANDOFF)/rupert_trg_ss.spef HANDOFF_SDC=$(HANDOFF)/rupert_trg_func.sdc HANDOFF_SLACK=$(HANDOFF_WORK)/func_ss_slack.txt,$(HANDOFF_STA) scripts/handoff_read_netlist.tcl)

handoff-read-tt handoff-read-ff: handoff-read-%: handoff-layout handoff-sdc-func
	$(call handoff_step,read_$*,VIEW_CORNER=$* HANDOFF_NETLIST=$(HANDOFF)/rupert_trg.v HANDOFF_SPEF=$(HANDOFF)/rupert_trg_$*.spef HANDOFF_SDC=$(HANDOFF)/rupert_trg_func.sdc,$(HANDOFF_STA) scripts/handoff_read_netlist.tcl)

handoff-read-shift: handoff-layout handoff-sdc-shift
	$(call handoff_step,read_shift,VIEW_CORNER=SS HANDOFF_NETLIST=$(HANDOFF)/rupert_trg.v HANDOFF_SPEF=$(HANDOFF)/rupert_trg_ss.spef HANDOFF_SDC=$(HANDOFF)/rupert_trg_shift.sdc HANDOFF_SLACK=$(HANDOFF_WORK)/shift_ss_slack.txt,$(HANDOFF_STA) scripts/handoff_read_netlist.tcl)

handoff-read-power: handoff-layout
	$(call handoff_step,read_power,VIEW_CORNER=TT HANDOFF_NETLIST=$(HANDOFF)/rupert_trg_pwr.v HANDOFF_POWER_PORTS="VDD VSS",$(HANDOFF_STA) scripts/handoff_read_netlist.tcl)

# Bad copies of views from the last make handoff, each of which the read-back must reject.
handoff-fails:
	@for view in rupert_trg_func_ss.lib rupert_trg.lef rupert_trg_ss.spef rupert_trg_func.sdc work/ports.txt; do \
	  test -s $(HANDOFF)/$$view || { echo "FAIL: no $(HANDOFF)/$$view, run make handoff first"; exit 1; }; \
	done
	@rm -rf $(HANDOFF)/fails
	@mkdir -p $(HANDOFF)/fails
	@head -c $$(( $$(stat -c %s $(HANDOFF)/rupert_trg_func_ss.lib) / 2 )) $(HANDOFF)/rupert_trg_func_ss.lib > $(HANDOFF)/fails/rupert_trg_func_ss.lib
	@sed '/^  PIN VDD$$/,/^  END VDD$$/d; /^  PIN VSS$$/,/^  END VSS$$/d' $(HANDOFF)/rupert_trg.lef > $(HANDOFF)/fails/rupert_trg.lef
	@! grep -q 'USE POWER\|USE GROUND' $(HANDOFF)/fails/rupert_trg.lef || { echo "FAIL: the power pins are still in $(HANDOFF)/fails/rupert_trg.lef"; exit 1; }
	@awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' $(HANDOFF)/rupert_trg_ss.spef > $(HANDOFF)/fails/rupert_trg_ss.spef
	@{ cat $(HANDOFF)/rupert_trg_func.sdc; echo 'set_load 1.0 [get_ports {no_such_port}]'; } > $(HANDOFF)/fails/rupert_trg_func.sdc
	$(call handoff_expect_fail,truncated_model,HANDOFF_MODEL=$(HANDOFF)/fails/rupert_trg_func_ss.lib,$(HANDOFF_STA) scripts/handoff_read_model.tcl,can't read)
	$(call handoff_expect_fail,no_power_pins,HANDOFF_LEF=$(HANDOFF)/fails/rupert_trg.lef,$(HANDOFF_OPENROAD) scripts/handoff_read_lef.tcl,no POWER pin VDD)
	$(call handoff_expect_fail,spef_without_first_net,VIEW_CORNER=SS HANDOFF_NETLIST=$(HANDOFF)/rupert_trg.v HANDOFF_SPEF=$(HANDOFF)/fails/rupert_trg_ss.spef,$(HANDOFF_STA) scripts/handoff_read_netlist.tcl,does not annotate)
	$(call handoff_expect_fail,sdc_with_unknown_port,VIEW_CORNER=SS HANDOFF_NETLIST=$(HANDOFF)/rupert_trg.v HANDOFF_SDC=$(HANDOFF)/fails/rupert_trg_func.sdc,$(HANDOFF_STA) scripts/handoff_read_netlist.tcl,read_sdc .*no_such_port)
