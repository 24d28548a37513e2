# Release 1.1, the trigger holdoff, as a functional ECO on release 1.0's
# routed database, which a copy of the checkout rebuilds with the release
# patch reversed. Included by the top Makefile.

# release 1.0: the tree before release 1.1 came in
RELEASE_1_0_COMMIT ?= f5fffe7cd9043086df8a9033057d379f4c1b4747
RELEASE_PATCH := eco/release-1.1.patch
RELEASE_SUMS := eco/release-1.0.sha256
RELEASE_1_0_SOURCE := build/release-1.0/source
RELEASE_1_0_SOURCE_BUILD := build/release-1.0/source_build
RELEASE_1_0_ECO_RESULTS := $(RELEASE_1_0_SOURCE_BUILD)/flow_eco/results/asap7/rupert_trg/base

ECO11_SYNTH := $(FLOW_RESULTS)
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

# Sub-makes inside a stage's stamp logic go through this name. make -n runs
# any recipe line that names $(MAKE) itself, which here would write a stamp
# for work that was only printed.
ECO11_MAKE = $(MAKE) --no-print-directory

.PHONY: release-1.0-source release-1.0-source-fails release-patch release-1.0-eco eco-patch eco11 eco11-repair eco-frozen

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
	  echo "FAIL: release-1.0-source passed a copy with a file of release 1.1"; exit 1; \
	elif grep -q '^not in release 1.0: tests/unit/compare/holdoff_tb.sv' build/release-1.0/fails/extra.log; then \
	  echo "PASS: release-1.0-source rejects a file of release 1.1"; \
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
# scan swap of release 1.1, which is the tree's own (make synth).
ECO11_PATCH_INPUTS = $(RELEASE_1_0_ECO_RESULTS)/6_final.odb $(ECO11_SYNTH)/1_2_yosys.v eco/patch_netlist.py eco/write_netlist.tcl eco/Makefile
eco-patch: release-1.0-eco synth
	@mkdir -p $(ECO11_BUILD)/patch $(ECO11_STAMPS)
	@signature=$$(cat $(ECO11_PATCH_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO11_BUILD)/patch/patch.json ] && [ "$$signature" = "$$(cat $(ECO11_STAMPS)/patch 2>/dev/null)" ]; then \
	  echo "eco-patch: inputs unchanged, keeping $(ECO11_BUILD)/patch/patch.json"; \
	else \
	  rm -f $(ECO11_STAMPS)/patch && \
	  $(ECO11_MAKE) -C eco netlist ECO_CPU=$(FLOW_CPUS) \
	    ODB=$(CURDIR)/$(RELEASE_1_0_ECO_RESULTS)/6_final.odb NETLIST=$(CURDIR)/$(ECO11_BUILD)/patch/release-1.0.v && \
	  $(ECO11_MAKE) -C eco patch ECO_CPU=$(FLOW_CPUS) \
	    OLD=$(CURDIR)/$(ECO11_BUILD)/patch/release-1.0.v NEW=$(CURDIR)/$(ECO11_SYNTH)/1_2_yosys.v \
	    PATCH=$(CURDIR)/$(ECO11_BUILD)/patch/patch.json && \
	  echo "$$signature" > $(ECO11_STAMPS)/patch; \
	fi

# $(1) stage, $(2) script, $(3) input stem, $(4) output stem, $(5) inputs,
# $(6) patch; a stage runs again only when its inputs' contents change
define eco11_stage
	@signature=$$(cat $(5) $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO11_RESULTS)/$(4).done ] && [ "$$signature" = "$$(cat $(ECO11_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, keeping $(ECO11_RESULTS)/$(4).*"; \
	else \
	  rm -f $(ECO11_STAMPS)/$(1) $(ECO11_RESULTS)/$(4).* && \
	  env ECO_INPUT=$(3) ECO_OUTPUT=$(4) ECO_PATCH=$(6) ECO_REPAIR_MARGIN=$(ECO11_REPAIR_MARGIN) ECO_ROUTE_HALO=$(ECO11_ROUTE_HALO) \
	    $(ECO11_ORFS) RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(4) run && \
	  cp $(ECO11_RESULTS)/$(3).sdc $(ECO11_RESULTS)/$(4).sdc && \
	  touch $(ECO11_RESULTS)/$(4).done && \
	  echo "$$signature" > $(ECO11_STAMPS)/$(1); \
	fi
endef

# Routing of a patch in rounds. When the detailed router stops on DRT-1231
# (a pin without an access point, on a net it was not given), the stopping
# pins go into INPUT.stops and the stage runs again from the patched database,
# with those nets' wires destroyed and routed too. Three such rounds at most.
# $(1) stage, $(2) input stem, $(3) output stem
define eco11_route_rounds
touch $(ECO11_R)/$(2).stops; \
for round in 1 2 3 4; do \
  if $(ECO11_MAKE) eco11-stage-$(1); then exit 0; fi; \
  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO11_BUILD)/logs/asap7/rupert_trg/base/$(3).log | sort -u); \
  if [ -z "$$pins" ]; then echo "eco11: $(1) failed without a DRT-1231 stop"; exit 1; fi; \
  if [ $$round -eq 4 ]; then echo "eco11: $(1) still stops on DRT-1231 after three rounds"; exit 1; fi; \
  echo "eco11: $(1) round $$round stopped on DRT-1231 at $$(echo $$pins | wc -w) pins; their nets are routed again"; \
  echo "$$pins" >> $(ECO11_R)/$(2).stops; \
done
endef

.PHONY: eco11-stage-route eco11-stage-repair-route
eco11-stage-route:
	$(call eco11_stage,route,eco/route_nets.tcl,6_1_patched,6_2_routed,$(ECO11_R)/6_1_patched.odb $(ECO11_R)/6_1_patched.nets $(ECO11_R)/6_1_patched.stops,)
eco11-stage-repair-route:
	$(call eco11_stage,repair-route,eco/route_nets.tcl,6_4_repair_patched,6_5_repaired,$(ECO11_R)/6_4_repair_patched.odb $(ECO11_R)/6_4_repair_patched.nets $(ECO11_R)/6_4_repair_patched.stops,)

# Setup and hold must hold this much at SS and FF on the stage's extraction
# before the database is taken; the repair works to it.
ECO11_REPAIR_MARGIN ?= 2

# held wires within this many um of a routed net are shown to the router
ECO11_ROUTE_HALO ?= 10

# The release 1.1 database: the patch and its routing, then the timing and one
# repair round if it needs one, then the flow's final report and stream.
ECO11_R := $(ECO11_RESULTS)
eco11: eco-patch
	@mkdir -p $(ECO11_RESULTS) $(ECO11_STAMPS)
	@cmp -s $(RELEASE_1_0_ECO_RESULTS)/6_final.odb $(ECO11_RESULTS)/6_0_start.odb || cp $(RELEASE_1_0_ECO_RESULTS)/6_final.odb $(ECO11_RESULTS)/6_0_start.odb
	@cp $(RELEASE_1_0_ECO_RESULTS)/6_final.sdc $(ECO11_RESULTS)/6_0_start.sdc
	$(call eco11_stage,apply,eco/apply_patch.tcl,6_0_start,6_1_patched,$(ECO11_R)/6_0_start.odb $(ECO11_BUILD)/patch/patch.json,$(CURDIR)/$(ECO11_BUILD)/patch/patch.json)
	@$(call eco11_route_rounds,route,6_1_patched,6_2_routed)
	$(call eco11_stage,timing,eco/repair.tcl,6_2_routed,6_3_timing,$(ECO11_R)/6_2_routed.odb,)
	@if [ -f $(ECO11_R)/6_3_timing.met ]; then \
	  cp $(ECO11_R)/6_2_routed.odb $(ECO11_R)/6_1_fill.odb && cp $(ECO11_R)/6_2_routed.sdc $(ECO11_R)/6_1_fill.sdc; \
	else \
	  $(ECO11_MAKE) eco11-repair && \
	  cp $(ECO11_R)/6_5_repaired.odb $(ECO11_R)/6_1_fill.odb && cp $(ECO11_R)/6_5_repaired.sdc $(ECO11_R)/6_1_fill.sdc; \
	fi
	@signature=$$(cat $(ECO11_R)/6_1_fill.odb | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO11_R)/6_final.gds ] && [ "$$signature" = "$$(cat $(ECO11_STAMPS)/final 2>/dev/null)" ]; then \
	  echo "final: inputs unchanged, keeping $(ECO11_R)/6_final.gds"; \
	else \
	  rm -f $(ECO11_STAMPS)/final $(ECO11_R)/6_final.* && \
	  $(ECO11_ORFS) do-6_report do-gds && \
	  echo "$$signature" > $(ECO11_STAMPS)/final; \
	fi
	@cp $(ECO11_R)/6_final.odb $(ECO11_R)/6_final.gds $(ECO11_R)/6_final.v $(ECO11_BUILD)/results/
	@python3 eco/synth_names.py $(FLOW_STAGES)/1_synth.v $(ECO11_BUILD)/results/1_synth.v syn11_

# one repair round: the repair's patch made on the routed database, routed,
# and its timing, which must then be met
eco11-repair:
	$(call eco11_stage,repair-apply,eco/apply_patch.tcl,6_2_routed,6_4_repair_patched,$(ECO11_R)/6_2_routed.odb $(ECO11_R)/6_3_timing.json,$(CURDIR)/$(ECO11_R)/6_3_timing.json)
	@$(call eco11_route_rounds,repair-route,6_4_repair_patched,6_5_repaired)
	$(call eco11_stage,repair-timing,eco/repair.tcl,6_5_repaired,6_6_timing,$(ECO11_R)/6_5_repaired.odb,)
	@test -f $(ECO11_R)/6_6_timing.met || { echo "eco11: timing not met after the repair round (see $(ECO11_R)/6_6_timing.json)"; exit 1; }

# The start cells that the ECO removed, for the [frozen] check's except list.
# Run after a good eco11 and commit the file.
eco-frozen:
	@{ echo "# Start cells that the holdoff ECO removes, other than fill (the check passes"; \
	  echo "# over fill under new cells). Generated by make eco-frozen from the ECO"; \
	  echo "# stage's lists; do not edit."; \
	  echo "[frozen]"; \
	  echo "except = ["; \
	  cat $(wildcard $(ECO11_R)/*.removed) | grep -v '^ECO_FILL_\|^FILLER_' | sort -u | sed 's/.*/  "&",/'; \
	  echo "]"; } > signoff/rupert_trg_eco.frozen.toml
	@echo "eco-frozen: $$(grep -c '^  "' signoff/rupert_trg_eco.frozen.toml) cells in signoff/rupert_trg_eco.frozen.toml"
