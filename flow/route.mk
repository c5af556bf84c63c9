# ----------------------------------------------------------------------------
# route.mk : clock tree, routing and finishing settings of every level
# ----------------------------------------------------------------------------
# Included by each level's config.mk after common.mk.

# ----------------------------------------------------------------------------
# Estimates
# ----------------------------------------------------------------------------

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/wire_rc.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so repair runs in the post-tree hook after the
# constraints are read again. The flow drops SDC_FILE after the floorplan,
# hence a name of our own for it.

export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export EMUX_SDC              := $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 15

# Repair aims 20 ps inside the clock, because a re-planned partition closed at
# -5.4 ps on the flow's final figures after repair aimed at zero.
export SETUP_SLACK_MARGIN     = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Repair at global routing aims 20% inside the slew and load limits: a net
# that met the 320 ps slew limit there read 358 ps after extraction. The kit
# has no antenna rules.

export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/scripts/grt_post.tcl
export POST_DETAIL_ROUTE_TCL        = $(FLOW_DIR)/scripts/drt_post.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_post.tcl
