# ----------------------------------------------------------------------------
# config.mk : top level flow settings
# ----------------------------------------------------------------------------

export DESIGN_NAME = emux
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
include $(FLOW_DIR)/route.mk

# Partitions enter as the views of their routed databases ('make views'),
# or of their placed ones ('make abstract') until those exist.
export SYNTH_BLACKBOXES = emux_slice emux_ingest
PARTITIONS = emux_slice emux_ingest

export ADDITIONAL_LEFS    = $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/views/$(p).lef)
export SLOW_BLOCK_LIBS    = $(wildcard $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/views/$(p)_slow.lib))
export FAST_BLOCK_LIBS    = $(wildcard $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/views/$(p)_fast.lib))
export TYPICAL_BLOCK_LIBS = $(wildcard $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/views/$(p)_typical.lib))

export DIE_AREA          = $(EMUX_DIE_AREA)
export CORE_AREA         = $(EMUX_CORE_AREA)
export MAX_ROUTING_LAYER = M7
export PDN_TCL           = $(FLOW_DIR)/scripts/pdn_top.tcl

# The mesh layers need a resistance before any drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/layer_rc.tcl

# The hand-off GDS takes in the partitions' own. Their memories have none.
export ADDITIONAL_GDS  = $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/views/$(p).gds)
export GDS_ALLOW_EMPTY = fake.*
