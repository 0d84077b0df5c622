# Glassfish-FT clock tree and routing trial

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/trial_cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/trial_cts_post.tcl
export TRIAL_SDC = $(FLOW_DIR)/trial.sdc
export HOLD_SLACK_MARGIN = 10

# Routing
# Repair stays at the tree for this trial, since setup still misses by 180 ps
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/trial_grt_post.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/trial_layer_rc.tcl
