# ORFS clock tree settings for rupert_trg, included by config.mk

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L

# Leaves of up to 24 sinks within 60 um, and a BUFx16f root: the stock
# clusters of 10 gave nine buffer levels and 390 ps of insertion at SS on
# core_clk; these give seven and about 320 ps, for a skew of about 60 ps.
# Gated branches are balanced afterwards in cts_post.tcl.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 24 -sink_clustering_max_diameter 60 \
  -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx16f_ASAP7_75t_L $(CTS_BUF_LIST)}
