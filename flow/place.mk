# Placement hooks, passed to ORFS on its command line so that flow/config.mk,
# which every stage hashes, stays as it is. The place stage hashes the
# settings and the scripts that they name.

# template_compare held just south of the template SRAMs during global
# placement (flow/compare_region.tcl): its registers and the gates that reach
# only them, at 40% in the region
COMPARE_REGION ?= 0
PLACE_SETTINGS = $(if $(filter 1,$(COMPARE_REGION)),PRE_GLOBAL_PLACE_SKIP_IO_TCL=$(CURDIR)/flow/compare_region.tcl PRE_RESIZE_TCL=$(CURDIR)/flow/compare_region.tcl COMPARE_REGION_DEPTH=6 COMPARE_REGION_DENSITY=0.40)
PLACE_SCRIPTS = $(if $(filter 1,$(COMPARE_REGION)),flow/compare_region.tcl)
