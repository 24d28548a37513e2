# Release 1.2, the trigger holdoff and the register repairs, as a functional
# ECO on release 1.0's routed database, which a copy of the checkout rebuilds with the release
# patch reversed. Included by the top Makefile.

# release 1.0: the tree before release 1.1 came in (release 1.2 repairs 1.1)
RELEASE_1_0_COMMIT ?= f5fffe7cd9043086df8a9033057d379f4c1b4747
RELEASE_PATCH := eco/release-1.2.patch
RELEASE_SUMS := eco/release-1.0.sha256
RELEASE_1_0_SOURCE := build/release-1.0/source
RELEASE_1_0_SOURCE_BUILD := build/release-1.0/source_build
RELEASE_1_0_ECO_RESULTS := $(RELEASE_1_0_SOURCE_BUILD)/flow_eco/results/asap7/rupert_trg/base

ECO12_SYNTH := $(FLOW_RESULTS)
ECO12_BUILD := build/flow_eco12
ECO12_RESULTS := $(ECO12_BUILD)/results/asap7/rupert_trg/base
ECO12_STAMPS := $(ECO12_BUILD)/stamps
ECO12_ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PROJECT_ROOT=$(CURDIR) \
	WORK_HOME=$(CURDIR)/$(ECO12_BUILD) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	RTL_FILES="$(addprefix $(CURDIR)/,$(FLOW_RTL))"

# Sub-makes inside a stage's stamp logic go through this name. make -n runs
# any recipe line that names $(MAKE) itself, which here would write a stamp
# for work that was only printed.
ECO12_MAKE = $(MAKE) --no-print-directory

.PHONY: release-1.0-source release-1.0-source-fails release-patch release-1.0-eco eco-patch eco12 eco12-repair eco-frozen

# Release 1.0 is this checkout with the release patch applied in reverse, in
# a copy whose build folder lies beside it, so a new copy keeps its flow.
# The copy must match the checksum list exactly, or it is not made.
release-1.0-source:
	@rm -rf $(RELEASE_1_0_SOURCE).new && mkdir -p $(RELEASE_1_0_SOURCE).new $(RELEASE_1_0_SOURCE_BUILD)
	@git ls-files -z | xargs -0 cp --parents -t $(RELEASE_1_0_SOURCE).new
	@patch -d $(RELEASE_1_0_SOURCE).new -R -p1 -s -f --fuzz=0 --no-backup-if-mismatch < $(RELEASE_PATCH)
	@bash eco/release_patch.sh verify $(RELEASE_1_0_SOURCE).new $(RELEASE_SUMS)
	@rm -rf $(RELEASE_1_0_SOURCE) && mv $(RELEASE_1_0_SOURCE).new $(RELEASE_1_0_SOURCE)
	@ln -s ../source_build $(RELEASE_1_0_SOURCE)/build
	@echo "release-1.0-source: $(RELEASE_1_0_SOURCE) holds release 1.0 ($(RELEASE_PATCH) reversed)"

# The check must fail on a wrong checksum and on a file that release 1.0 lacks.
release-1.0-source-fails: release-1.0-source
	@mkdir -p build/release-1.0/fails
	@sed '1{s/^0/1/;t;s/^./0/}' $(RELEASE_SUMS) > build/release-1.0/fails/checksum.sha256
	@if bash eco/release_patch.sh verify $(RELEASE_1_0_SOURCE) build/release-1.0/fails/checksum.sha256 \
	    > build/release-1.0/fails/checksum.log 2>&1; then \
	  echo "FAIL: release-1.0-source passed a wrong checksum"; exit 1; \
	elif grep -q '^checksum: .*FAILED' build/release-1.0/fails/checksum.log; then \
	  echo "PASS: release-1.0-source rejects a wrong checksum"; \
	else \
	  echo "FAIL: release-1.0-source failed for another reason"; cat build/release-1.0/fails/checksum.log; exit 1; \
	fi
	@rm -rf build/release-1.0/fails/source && cp -al $(RELEASE_1_0_SOURCE) build/release-1.0/fails/source
	@touch build/release-1.0/fails/source/tests/unit/compare/holdoff_tb.sv
	@if bash eco/release_patch.sh verify build/release-1.0/fails/source > build/release-1.0/fails/extra.log 2>&1; then \
	  echo "FAIL: release-1.0-source passed a copy with a file of a later release"; exit 1; \
	elif grep -q '^not in release 1.0: tests/unit/compare/holdoff_tb.sv' build/release-1.0/fails/extra.log; then \
	  echo "PASS: release-1.0-source rejects a file of a later release"; \
	else \
	  echo "FAIL: release-1.0-source failed for another reason"; cat build/release-1.0/fails/extra.log; exit 1; \
	fi

# The release patch and checksum list again, from release 1.0's files at
# RELEASE_1_0_COMMIT and the checkout's. Needs that commit in the clone.
release-patch:
	bash eco/release_patch.sh write $(RELEASE_1_0_COMMIT)

# release 1.0's flow and ECO stage, in the copy's build folder
release-1.0-eco: release-1.0-source
	$(MAKE) --no-print-directory -C $(RELEASE_1_0_SOURCE) eco NUM_CORES=$(NUM_CORES) FLOW_CPUS=$(FLOW_CPUS)

# The patch: the release 1.0 database's netlist against the synthesis and
# scan swap of release 1.2, which is the tree's own (make synth).
ECO12_PATCH_INPUTS = $(RELEASE_1_0_ECO_RESULTS)/6_final.odb $(ECO12_SYNTH)/1_2_yosys.v eco/patch_netlist.py eco/write_netlist.tcl eco/Makefile
eco-patch: release-1.0-eco synth
	@mkdir -p $(ECO12_BUILD)/patch $(ECO12_STAMPS)
	@signature=$$(cat $(ECO12_PATCH_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO12_BUILD)/patch/patch.json ] && [ "$$signature" = "$$(cat $(ECO12_STAMPS)/patch 2>/dev/null)" ]; then \
	  echo "eco-patch: inputs unchanged, keeping $(ECO12_BUILD)/patch/patch.json"; \
	else \
	  rm -f $(ECO12_STAMPS)/patch && \
	  $(ECO12_MAKE) -C eco netlist ECO_CPU=$(FLOW_CPUS) \
	    ODB=$(CURDIR)/$(RELEASE_1_0_ECO_RESULTS)/6_final.odb NETLIST=$(CURDIR)/$(ECO12_BUILD)/patch/release-1.0.v && \
	  $(ECO12_MAKE) -C eco patch ECO_CPU=$(FLOW_CPUS) \
	    OLD=$(CURDIR)/$(ECO12_BUILD)/patch/release-1.0.v NEW=$(CURDIR)/$(ECO12_SYNTH)/1_2_yosys.v \
	    PATCH=$(CURDIR)/$(ECO12_BUILD)/patch/patch.json && \
	  echo "$$signature" > $(ECO12_STAMPS)/patch; \
	fi

# $(1) stage, $(2) script, $(3) input stem, $(4) output stem, $(5) inputs,
# $(6) patch; a stage runs again only when its inputs' contents change
define eco12_stage
	@signature=$$(cat $(5) $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO12_RESULTS)/$(4).done ] && [ "$$signature" = "$$(cat $(ECO12_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, keeping $(ECO12_RESULTS)/$(4).*"; \
	else \
	  rm -f $(ECO12_STAMPS)/$(1) $(ECO12_RESULTS)/$(4).* && \
	  env ECO_INPUT=$(3) ECO_OUTPUT=$(4) ECO_PATCH=$(6) ECO_REPAIR_MARGIN=$(ECO12_REPAIR_MARGIN) ECO_ROUTE_HALO=$(ECO12_ROUTE_HALO) \
	    $(ECO12_ORFS) RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(4) run && \
	  cp $(ECO12_RESULTS)/$(3).sdc $(ECO12_RESULTS)/$(4).sdc && \
	  touch $(ECO12_RESULTS)/$(4).done && \
	  echo "$$signature" > $(ECO12_STAMPS)/$(1); \
	fi
endef

# Routing of a patch in rounds. When the detailed router stops on DRT-1231
# (a pin without an access point, on a net it was not given), the stopping
# pins go into INPUT.stops and the stage runs again from the patched database,
# with those nets' wires destroyed and routed too. Three such rounds at most.
# $(1) stage, $(2) input stem, $(3) output stem
define eco12_route_rounds
touch $(ECO12_R)/$(2).stops; \
for round in 1 2 3 4; do \
  if $(ECO12_MAKE) eco12-stage-$(1); then exit 0; fi; \
  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO12_BUILD)/logs/asap7/rupert_trg/base/$(3).log | sort -u); \
  if [ -z "$$pins" ]; then echo "eco12: $(1) failed without a DRT-1231 stop"; exit 1; fi; \
  if [ $$round -eq 4 ]; then echo "eco12: $(1) still stops on DRT-1231 after three rounds"; exit 1; fi; \
  echo "eco12: $(1) round $$round stopped on DRT-1231 at $$(echo $$pins | wc -w) pins; their nets are routed again"; \
  echo "$$pins" >> $(ECO12_R)/$(2).stops; \
done
endef

.PHONY: eco12-stage-route eco12-stage-repair-route
eco12-stage-route:
	$(call eco12_stage,route,eco/route_nets.tcl,6_1_patched,6_2_routed,$(ECO12_R)/6_1_patched.odb $(ECO12_R)/6_1_patched.nets $(ECO12_R)/6_1_patched.stops,)
eco12-stage-repair-route:
	$(call eco12_stage,repair-route,eco/route_nets.tcl,6_4_repair_patched,6_5_repaired,$(ECO12_R)/6_4_repair_patched.odb $(ECO12_R)/6_4_repair_patched.nets $(ECO12_R)/6_4_repair_patched.stops,)

# Setup and hold must hold this much at SS and FF on the stage's extraction
# before the database is taken; the repair works to it.
ECO12_REPAIR_MARGIN ?= 2

# held wires within this many um of a routed net are shown to the router
ECO12_ROUTE_HALO ?= 10

# The release 1.2 database: the patch and its routing, then the timing and one
# repair round if it needs one, then the flow's final report and stream.
ECO12_R := $(ECO12_RESULTS)
eco12: eco-patch
	@mkdir -p $(ECO12_RESULTS) $(ECO12_STAMPS)
	@cmp -s $(RELEASE_1_0_ECO_RESULTS)/6_final.odb $(ECO12_RESULTS)/6_0_start.odb || cp $(RELEASE_1_0_ECO_RESULTS)/6_final.odb $(ECO12_RESULTS)/6_0_start.odb
	@cp $(RELEASE_1_0_ECO_RESULTS)/6_final.sdc $(ECO12_RESULTS)/6_0_start.sdc
	$(call eco12_stage,apply,eco/apply_patch.tcl,6_0_start,6_1_patched,$(ECO12_R)/6_0_start.odb $(ECO12_BUILD)/patch/patch.json,$(CURDIR)/$(ECO12_BUILD)/patch/patch.json)
	@$(call eco12_route_rounds,route,6_1_patched,6_2_routed)
	$(call eco12_stage,timing,eco/repair.tcl,6_2_routed,6_3_timing,$(ECO12_R)/6_2_routed.odb,)
	@if [ -f $(ECO12_R)/6_3_timing.met ]; then \
	  cp $(ECO12_R)/6_2_routed.odb $(ECO12_R)/6_1_fill.odb && cp $(ECO12_R)/6_2_routed.sdc $(ECO12_R)/6_1_fill.sdc; \
	else \
	  $(ECO12_MAKE) eco12-repair && \
	  cp $(ECO12_R)/6_5_repaired.odb $(ECO12_R)/6_1_fill.odb && cp $(ECO12_R)/6_5_repaired.sdc $(ECO12_R)/6_1_fill.sdc; \
	fi
	@signature=$$(cat $(ECO12_R)/6_1_fill.odb | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO12_R)/6_final.gds ] && [ "$$signature" = "$$(cat $(ECO12_STAMPS)/final 2>/dev/null)" ]; then \
	  echo "final: inputs unchanged, keeping $(ECO12_R)/6_final.gds"; \
	else \
	  rm -f $(ECO12_STAMPS)/final $(ECO12_R)/6_final.* && \
	  $(ECO12_ORFS) do-6_report do-gds && \
	  echo "$$signature" > $(ECO12_STAMPS)/final; \
	fi
	@cp $(ECO12_R)/6_final.odb $(ECO12_R)/6_final.gds $(ECO12_R)/6_final.v $(ECO12_BUILD)/results/
	@python3 eco/synth_names.py $(FLOW_STAGES)/1_synth.v $(ECO12_BUILD)/results/1_synth.v syn11_

# one repair round: the repair's patch made on the routed database, routed,
# and its timing, which must then be met
eco12-repair:
	$(call eco12_stage,repair-apply,eco/apply_patch.tcl,6_2_routed,6_4_repair_patched,$(ECO12_R)/6_2_routed.odb $(ECO12_R)/6_3_timing.json,$(CURDIR)/$(ECO12_R)/6_3_timing.json)
	@$(call eco12_route_rounds,repair-route,6_4_repair_patched,6_5_repaired)
	$(call eco12_stage,repair-timing,eco/repair.tcl,6_5_repaired,6_6_timing,$(ECO12_R)/6_5_repaired.odb,)
	@test -f $(ECO12_R)/6_6_timing.met || { echo "eco12: timing not met after the repair round (see $(ECO12_R)/6_6_timing.json)"; exit 1; }

# The start cells that the ECO removed, for the [frozen] check's except list.
# Run after a good eco12 and commit the file.
eco-frozen:
	@{ echo "# Start cells that the ECO removes, other than fill (the check passes"; \
	  echo "# over fill under new cells). Generated by make eco-frozen from the ECO"; \
	  echo "# stage's lists; do not edit."; \
	  echo "[frozen]"; \
	  echo "except = ["; \
	  cat $(wildcard $(ECO12_R)/*.removed) | grep -v '^ECO_FILL_\|^FILLER_' | sort -u | sed 's/.*/  "&",/'; \
	  echo "]"; } > signoff/rupert_trg_eco.frozen.toml
	@echo "eco-frozen: $$(grep -c '^  "' signoff/rupert_trg_eco.frozen.toml) cells in signoff/rupert_trg_eco.frozen.toml"
