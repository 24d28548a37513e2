# ECO stage on the routed database, in a flow folder of its own
ECO_BUILD ?= $(FLOW_BUILD)_eco
ECO_RESULTS := $(ECO_BUILD)/results/asap7/rupert_trg/base
ECO_ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PROJECT_ROOT=$(CURDIR) \
	WORK_HOME=$(CURDIR)/$(ECO_BUILD) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	RTL_FILES="$(addprefix $(CURDIR)/,$(FLOW_RTL))"
ECO_INPUTS = $(FLOW_RESULTS)/6_final.odb flow/config.mk flow/route.mk flow/eco.tcl flow/eco_apply.tcl scripts/check_wired.tcl eco/repair.tcl eco/apply_patch.tcl eco/route_nets.tcl

.PHONY: eco

eco: final
	@mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/stamps
	@signature=$$(cat $(ECO_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$signature" = "$$(cat $(ECO_BUILD)/stamps/eco 2>/dev/null)" ]; then \
	  echo "eco: inputs unchanged, keeping $(ECO_RESULTS)/6_final.gds"; \
	else \
	  rm -f $(ECO_BUILD)/stamps/eco $(ECO_RESULTS)/6_*; \
	  cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/ && \
	  $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run && \
	  if [ -f $(ECO_RESULTS)/6_0_eco_swaps.tcl ]; then \
	    $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=6_0_eco_apply run; \
	  fi && \
	  if [ -f $(ECO_RESULTS)/6_0_eco_routed_repair ]; then \
	    cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb && cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc && \
	    env ECO_INPUT=6_0_start ECO_OUTPUT=6_0_timing ECO_REPAIR_MARGIN=5 \
	      $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/eco/repair.tcl RUN_LOG_NAME_STEM=6_0_timing run && \
	    test -f $(ECO_RESULTS)/6_0_timing.json && \
	    env ECO_INPUT=6_0_start ECO_OUTPUT=6_0_patched ECO_PATCH=$(CURDIR)/$(ECO_RESULTS)/6_0_timing.json \
	      $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/eco/apply_patch.tcl RUN_LOG_NAME_STEM=6_0_patched run && \
	    cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_0_patched.sdc && \
	    env ECO_INPUT=6_0_patched ECO_OUTPUT=6_1_fill \
	      $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/eco/route_nets.tcl RUN_LOG_NAME_STEM=6_1_routed run && \
	    cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	  fi && \
	  if [ -f $(ECO_RESULTS)/6_0_eco_unchanged ]; then \
	    echo "eco: nothing to repair, the flow's final database stands"; \
	    cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v $(ECO_RESULTS)/; \
	  else \
	    test -f $(ECO_RESULTS)/6_1_fill.odb && \
	    $(ECO_ORFS) do-6_report do-gds; \
	  fi && \
	  echo "$$signature" > $(ECO_BUILD)/stamps/eco; \
	fi
	@cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/results/
	@cp $(FLOW_STAGES)/1_synth.v $(ECO_BUILD)/results/
