# Release 1.1, the trigger holdoff, as a functional ECO on release 1.0's
# routed database (the ECO stage's, in $(ECO_BUILD)). Included by the top
# Makefile.

ECO11_SOURCE := build/eco/source
ECO11_SOURCE_BUILD := build/eco/source_build
ECO11_PATCH := eco/release-1.1.patch
ECO11_SYNTH := $(ECO11_SOURCE_BUILD)/flow/results/asap7/rupert_trg/base
ECO11_BUILD := build/flow_eco11
ECO11_RESULTS := $(ECO11_BUILD)/results/asap7/rupert_trg/base
ECO11_STAMPS := $(ECO11_BUILD)/stamps
ECO11_ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PROJECT_ROOT=$(CURDIR) \
	WORK_HOME=$(CURDIR)/$(ECO11_BUILD) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	RTL_FILES="$(addprefix $(CURDIR)/,$(FLOW_RTL))"

.PHONY: eco-source eco-synth eco-patch eco11 eco-diff

# The release 1.1 tree: the checkout's files with the release patch applied.
# Its build folder lies beside it, so a new copy keeps the synthesis.
eco-source:
	@rm -rf $(ECO11_SOURCE).new && mkdir -p $(ECO11_SOURCE).new $(ECO11_SOURCE_BUILD)
	@git ls-files -z | xargs -0 cp --parents -t $(ECO11_SOURCE).new
	@patch -d $(ECO11_SOURCE).new -p1 -s -f --no-backup-if-mismatch < $(ECO11_PATCH)
	@rm -rf $(ECO11_SOURCE) && mv $(ECO11_SOURCE).new $(ECO11_SOURCE)
	@ln -s ../source_build $(ECO11_SOURCE)/build
	@echo "eco-source: $(ECO11_SOURCE) holds release 1.1 ($(ECO11_PATCH) applied)"

# The release patch again, from an edited $(ECO11_SOURCE). Its text up to
# the first diff is kept.
eco-diff:
	@rm -rf build/eco/base && mkdir -p build/eco/base
	@git ls-files -z | xargs -0 cp --parents -t build/eco/base
	@{ sed -n '/^diff /q;p' $(ECO11_PATCH); \
	  cd build/eco && diff -ruN --exclude=build base source; \
	  test $$? -le 1; } > $(ECO11_PATCH).new
	@mv $(ECO11_PATCH).new $(ECO11_PATCH)

# synthesis and scan swap of release 1.1, by the tree's own flow
eco-synth: eco-source
	$(MAKE) --no-print-directory -C $(ECO11_SOURCE) synth NUM_CORES=$(NUM_CORES) FLOW_CPUS=$(FLOW_CPUS)

# The patch: the release 1.0 database's netlist against the new synthesis.
ECO11_PATCH_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO11_SYNTH)/1_2_yosys.v eco/patch_netlist.py eco/write_netlist.tcl eco/Makefile
eco-patch: eco eco-synth
	@mkdir -p $(ECO11_BUILD)/patch $(ECO11_STAMPS)
	@signature=$$(cat $(ECO11_PATCH_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO11_BUILD)/patch/patch.json ] && [ "$$signature" = "$$(cat $(ECO11_STAMPS)/patch 2>/dev/null)" ]; then \
	  echo "eco-patch: inputs unchanged, keeping $(ECO11_BUILD)/patch/patch.json"; \
	else \
	  rm -f $(ECO11_STAMPS)/patch && \
	  $(MAKE) --no-print-directory -C eco netlist ECO_CPU=$(FLOW_CPUS) \
	    ODB=$(CURDIR)/$(ECO_RESULTS)/6_final.odb NETLIST=$(CURDIR)/$(ECO11_BUILD)/patch/release-1.0.v && \
	  $(MAKE) --no-print-directory -C eco patch ECO_CPU=$(FLOW_CPUS) \
	    OLD=$(CURDIR)/$(ECO11_BUILD)/patch/release-1.0.v NEW=$(CURDIR)/$(ECO11_SYNTH)/1_2_yosys.v \
	    PATCH=$(CURDIR)/$(ECO11_BUILD)/patch/patch.json && \
	  echo "$$signature" > $(ECO11_STAMPS)/patch; \
	fi

# $(1) stage, $(2) script, $(3) input stem, $(4) output stem, $(5) inputs
define eco11_stage
	@signature=$$(cat $(5) $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO11_RESULTS)/$(4).odb ] && [ "$$signature" = "$$(cat $(ECO11_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, keeping $(ECO11_RESULTS)/$(4).odb"; \
	else \
	  rm -f $(ECO11_STAMPS)/$(1) $(ECO11_RESULTS)/$(4).* && \
	  env ECO_INPUT=$(3) ECO_OUTPUT=$(4) ECO_PATCH=$(CURDIR)/$(ECO11_BUILD)/patch/patch.json \
	    $(ECO11_ORFS) RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(4) run && \
	  cp $(ECO11_RESULTS)/$(3).sdc $(ECO11_RESULTS)/$(4).sdc && \
	  echo "$$signature" > $(ECO11_STAMPS)/$(1); \
	fi
endef

# the release 1.1 database: patch, route, then report and stream
eco11: eco-patch
	@mkdir -p $(ECO11_RESULTS) $(ECO11_STAMPS)
	@cp $(ECO_RESULTS)/6_final.odb $(ECO11_RESULTS)/6_0_start.odb
	@cp $(ECO_RESULTS)/6_final.sdc $(ECO11_RESULTS)/6_0_start.sdc
	$(call eco11_stage,apply,eco/apply_patch.tcl,6_0_start,6_1_patched,$(ECO11_RESULTS)/6_0_start.odb $(ECO11_BUILD)/patch/patch.json)
	$(call eco11_stage,route,eco/route_nets.tcl,6_1_patched,6_2_routed,$(ECO11_RESULTS)/6_1_patched.odb $(ECO11_RESULTS)/6_1_patched.nets)
