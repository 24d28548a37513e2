# Functional ECO patch: netlist of a database, patch generation and its tests
#
#   make -C eco netlist ODB=... NETLIST=...
#   make -C eco patch OLD=... NEW=... PATCH=...
#   make -C eco test

ifndef FLOW_HOME
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif

ECO_CPU ?= 14
RUN = taskset -c $(ECO_CPU)
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_*.lib*))) \
	$(LIB_DIR)/fakeram_256x64.lib

.PHONY: netlist patch check corrupt test

netlist:
	@test -n "$(ODB)" -a -n "$(NETLIST)" || { echo "netlist: ODB and NETLIST are needed"; exit 1; }
	mkdir -p $(dir $(NETLIST))
	ECO_NETLIST_ODB=$(ODB) ECO_NETLIST_OUT=$(NETLIST) $(RUN) openroad -threads 1 -no_init -no_splash -exit write_netlist.tcl

patch:
	@test -n "$(OLD)" -a -n "$(NEW)" -a -n "$(PATCH)" || { echo "patch: OLD, NEW and PATCH are needed"; exit 1; }
	mkdir -p $(dir $(PATCH))
	$(RUN) python3 patch_netlist.py $(OLD) $(NEW) --liberty $(LIBERTY) --output $(PATCH)

check:
	$(RUN) python3 patch_netlist.py $(OLD) $(NEW) --liberty $(LIBERTY) --output $(PATCH) --check-only

# the check must fail on a patch with one added cell dropped
corrupt:
	! $(RUN) python3 patch_netlist.py $(OLD) $(NEW) --liberty $(LIBERTY) --output $(PATCH) --corrupt drop-cell

test:
	@$(RUN) python3 tests/test_patch.py --liberty $(LIBERTY)
