# Project checks on the routed database, included by the top Makefile

CHECK_BUILD := build/checks
CHECKS_ODB ?= build/flow/results/6_final.odb
CHECK_CPU ?= 12
CHECK_TIMEOUT ?= 3600
CHECK_OPENROAD = timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPU) openroad -threads 1 -no_splash -no_init -exit

# A check passes only on its own PASS line and a zero exit. A crash or a
# time-out without a FAIL line gets one here.
# $(1) check name, $(2) script, $(3) log, $(4) settings
define project_check
	@mkdir -p $(CHECK_BUILD)
	@set -o pipefail; \
	if env CHECK_ODB=$(CHECKS_ODB) CHECK_BUILD=$(CHECK_BUILD) $(4) $(CHECK_OPENROAD) scripts/$(2).tcl 2>&1 | tee $(CHECK_BUILD)/$(3).log; then \
	  grep -q "^$(1) PASS" $(CHECK_BUILD)/$(3).log || { echo "$(1) FAIL: no verdict in $(CHECK_BUILD)/$(3).log"; exit 1; }; \
	else \
	  status=$$?; \
	  grep -q "^$(1) FAIL" $(CHECK_BUILD)/$(3).log || echo "$(1) FAIL: openroad exited $$status"; \
	  exit 1; \
	fi
endef

# The check must exit non-zero with a FAIL line that names the expected miss.
# $(1) check name, $(2) script, $(3) case, $(4) settings, $(5) text of the miss
define expect_fail
	@mkdir -p $(CHECK_BUILD)/fails
	@if env CHECK_ODB=$(CHECKS_ODB) CHECK_BUILD=$(CHECK_BUILD) $(4) $(CHECK_OPENROAD) scripts/$(2).tcl \
	    > $(CHECK_BUILD)/fails/$(3).log 2>&1; then \
	  echo "FAIL: $(2) passed $(3)"; exit 1; \
	elif grep -E "^$(1) FAIL: .*$(5)" $(CHECK_BUILD)/fails/$(3).log; then \
	  echo "PASS: $(2) rejects $(3)"; \
	else \
	  echo "FAIL: $(2) failed on $(3) for another reason"; tail -5 $(CHECK_BUILD)/fails/$(3).log; exit 1; \
	fi
endef

.PHONY: check-clock-tree check-gray check-gray-ss check-gray-ff check-vt check-utilization check-scan-enable project-checks project-checks-fails

check-clock-tree:
	$(call project_check,CLOCK_TREE,clock_tree_check,clock_tree,)

check-gray: check-gray-ss check-gray-ff

check-gray-ss:
	$(call project_check,GRAY_BUS,gray_bus_check,gray_bus_ss,CHECK_CORNER=SS)

check-gray-ff:
	$(call project_check,GRAY_BUS,gray_bus_check,gray_bus_ff,CHECK_CORNER=FF)

check-vt:
	$(call project_check,VT_SHARE,vt_share_check,vt_share,)

check-utilization:
	$(call project_check,UTILIZATION,utilization_check,utilization,)

# the ground of the scan flops' SI hold in the sign-off configuration
check-scan-enable:
	$(call project_check,SCAN_ENABLE,scan_enable_check,scan_enable,)

# every check runs, even after one has failed
project-checks:
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) check-vt check-utilization check-scan-enable check-gray-ss check-gray-ff check-clock-tree

project-checks-fails:
	$(call expect_fail,CLOCK_TREE,clock_tree_check,skew_limit_1ps,CLOCK_SKEW_LIMIT=1,skew)
	$(call expect_fail,GRAY_BUS,gray_bus_check,spread_limit_1ps,CHECK_CORNER=SS GRAY_SPREAD_LIMIT=1,spread)
	$(call expect_fail,GRAY_BUS,gray_bus_check,no_first_stages,CHECK_CORNER=FF 'GRAY_SYNC_FIRST_STAGES=*no_such_stage*',no Gray bus found)
	$(call expect_fail,VT_SHARE,vt_share_check,slvt_limit_5pct,SLVT_SHARE_LIMIT=5,SLVT)
	$(call expect_fail,UTILIZATION,utilization_check,target_45pct,UTILIZATION_TARGET=45,utilization)
	$(call expect_fail,UTILIZATION,utilization_check,missing_database,CHECK_ODB=$(CHECK_BUILD)/fails/missing.odb,no database)
	$(call expect_fail,SCAN_ENABLE,scan_enable_check,se_on_other_net,SCAN_ENABLE_FAULT=other_net,SE pins are not driven)
