# ORFS routing and final-stage settings for rupert_trg, included by config.mk

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
