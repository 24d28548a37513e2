# Implementation targets, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
include flow/place.mk
FLOW_BUILD := build/flow
FLOW_WORK := $(CURDIR)/$(FLOW_BUILD)
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/rupert_trg/base
FLOW_STAGES := $(FLOW_BUILD)/results
FLOW_STAMPS := $(FLOW_BUILD)/stamps
THREADS ?= 4
NUM_CORES ?= $(THREADS)
FLOW_CPUS ?= 0-$(shell n=$$(nproc); c=$(NUM_CORES); [ $$c -le $$n ] || c=$$n; echo $$((c - 1)))

# The platform overwrites DONT_USE_CELLS, so it is passed on the command line.
# DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# sources: rtl/*.sv, package first, unless RTL_FILES names others
FLOW_RTL = $(if $(RTL_FILES),$(RTL_FILES),rtl/rupert_pkg.sv $(filter-out rtl/rupert_pkg.sv,$(sort $(wildcard rtl/*.sv))))

ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PROJECT_ROOT=$(CURDIR) \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	RTL_FILES="$(addprefix $(CURDIR)/,$(FLOW_RTL))" \
	RUN_SCRIPT=$(CURDIR)/flow/scan_swap.tcl \
	RUN_LOG_NAME_STEM=1_2_scan_swap \
	$(PLACE_SETTINGS) \
	$(ORFS_EXTRA)

# Stage inputs, by content
SYNTH_INPUTS = $(FLOW_RTL) constraints/func.sdc constraints/crossings.sdc flow/config.mk flow/scan_swap.tcl
FLOORPLAN_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v flow/config.mk \
	flow/floorplan.tcl flow/pins.tcl flow/macros.tcl \
	flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS = $(FLOW_RESULTS)/2_floorplan.odb constraints/func.sdc constraints/crossings.sdc flow/config.mk \
	flow/place.tcl flow/scan_stitch.tcl $(PLACE_SCRIPTS)
CTS_INPUTS = $(FLOW_RESULTS)/3_place.odb constraints/func.sdc constraints/crossings.sdc flow/config.mk \
	flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/scan_restitch.tcl flow/scan_stitch.tcl
GRT_INPUTS = $(FLOW_RESULTS)/4_cts.odb constraints/func.sdc constraints/crossings.sdc flow/config.mk \
	flow/route.mk $(wildcard flow/grt_*.tcl)
ROUTE_INPUTS = $(FLOW_RESULTS)/5_1_grt.odb flow/config.mk flow/route.mk \
	$(wildcard flow/route_*.tcl)
FINAL_INPUTS = $(FLOW_RESULTS)/5_route.odb flow/config.mk flow/route.mk flow/layer_rc.tcl

# A stage runs again only when the hash of its inputs and settings differs
# from the one recorded at its last good run.
# $(1) stage, $(2) input files, $(3) ORFS targets, $(4) result, $(5) settings of its own
define run_stage
	@mkdir -p $(FLOW_STAMPS)
	@signature=$$(cat $(2) | sha256sum | cut -d' ' -f1)-$$(echo '$(FLOW_DONT_USE) $(FLOW_RTL)$(if $(5), $(5))' | sha256sum | cut -c1-12); \
	if [ -f $(4) ] && [ "$$signature" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, keeping $(4)"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1) && \
	  $(ORFS) $(3) && \
	  echo "$$signature" > $(FLOW_STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan place cts grt route final check-floorplan floorplan-check check-floorplan-fails ci-place early

synth:
	$(call run_stage,synth,$(SYNTH_INPUTS),clean_synth do-yosys-canonicalize do-yosys run do-1_synth,$(FLOW_RESULTS)/1_synth.odb)
	@cp $(FLOW_RESULTS)/1_2_yosys_plain.v $(FLOW_STAGES)/1_synth.v
	@cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_STAGES)/1_synth_scan.v

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),clean_floorplan do-floorplan,$(FLOW_RESULTS)/2_floorplan.odb)
	@cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAGES)/2_floorplan.odb

place: floorplan
	$(call run_stage,place,$(PLACE_INPUTS),clean_place do-place,$(FLOW_RESULTS)/3_place.odb,$(PLACE_SETTINGS))
	@cp $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_STAGES)/3_3_place_gp.odb
	@cp $(FLOW_RESULTS)/3_place.odb $(FLOW_STAGES)/3_place.odb

cts: place
	$(call run_stage,cts,$(CTS_INPUTS),clean_cts do-cts,$(FLOW_RESULTS)/4_cts.odb)
	@cp $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAGES)/4_cts.odb

grt: cts
	$(call run_stage,grt,$(GRT_INPUTS),clean_route do-5_1_grt,$(FLOW_RESULTS)/5_1_grt.odb)
	@cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAGES)/5_1_grt.odb

route: grt
	$(call run_stage,route,$(ROUTE_INPUTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(FLOW_RESULTS)/5_route.odb)
	@cp $(FLOW_RESULTS)/5_route.odb $(FLOW_STAGES)/5_route.odb

# fill, the flow's final report, and the GDS stream
final: route
	$(call run_stage,final,$(FINAL_INPUTS),do-finish do-gds,$(FLOW_RESULTS)/6_final.gds)
	@cp $(FLOW_RESULTS)/6_final.odb $(FLOW_STAGES)/6_final.odb
	@cp $(FLOW_RESULTS)/6_final.gds $(FLOW_STAGES)/6_final.gds
	@cp $(FLOW_RESULTS)/6_final.v $(FLOW_STAGES)/6_final.v

# floorplan and scan targets on the placed database
FLOORPLAN_CHECK = taskset -c $(FLOW_CPUS) openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

check-floorplan floorplan-check: place
	taskset -c $(FLOW_CPUS) python3 scripts/check_floorplan.py $(FLOW_STAGES)/3_place.odb flow/config.mk

# The check must fail on a configuration whose top routing layer is wrong.
check-floorplan-fails: place
	@mkdir -p $(FLOW_BUILD)/tests
	sed 's/^export MAX_ROUTING_LAYER = M7/export MAX_ROUTING_LAYER = M8/' flow/config.mk > $(FLOW_BUILD)/tests/config_wrong_layer.mk
	@if CHECK_ODB=$(FLOW_STAGES)/3_place.odb CHECK_CONFIG=$(FLOW_BUILD)/tests/config_wrong_layer.mk \
	    $(FLOORPLAN_CHECK) > $(FLOW_BUILD)/tests/check_wrong_layer.log 2>&1; then \
	  echo "FAIL: check_floorplan passed a configuration with MAX_ROUTING_LAYER = M8"; exit 1; \
	elif grep -Eq "^MISS +max_routing_layer" $(FLOW_BUILD)/tests/check_wrong_layer.log; then \
	  echo "PASS: check_floorplan rejects MAX_ROUTING_LAYER = M8"; \
	else \
	  echo "FAIL: check_floorplan failed for another reason"; cat $(FLOW_BUILD)/tests/check_wrong_layer.log; exit 1; \
	fi

# the sign-off command's early checks on the placed database
early: place
	signoff run signoff/rupert_trg.toml --early $(FLOW_STAGES)/3_place.odb

# CI: synthesis through placement without the stage timing reports and the
# check's own failure case; CI then runs the floorplan check and the sign-off
# command's early checks on the same database.
ci-place: ORFS_EXTRA = SKIP_REPORT_METRICS=1
ci-place: check-floorplan-fails
